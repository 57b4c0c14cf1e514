// ---------------------------------------------------------------------------
// che_gold.sv
// DMRS Gold-sequence generator with background start preparation
// ---------------------------------------------------------------------------
module che_gold (
  input  logic        clk,
  input  logic        rst,

  // Preparation of the next start state
  input  logic        prep_start,
  input  logic [9:0]  n_id,
  input  logic        n_scid,
  input  logic [4:0]  slot,
  input  logic [3:0]  symbol,
  input  logic [2:0]  first,
  output logic        prep_ready,

  // Running sequence
  input  logic        load,
  input  logic        step,
  input  logic        stride8,
  output logic        b0,
  output logic        b1,
  output logic [1:0]  bits_copy
);

  // Sequence constants
  localparam int ADVANCE_STEPS = 100;
  localparam int ADVANCE_BITS  = 16;

  typedef enum logic [2:0] {
    PREP_IDLE,
    PREP_TERMS,
    PREP_MULTIPLY,
    PREP_SEED,
    PREP_ADVANCE,
    PREP_OFFSET,
    PREP_READY
  } prep_state_e;

  prep_state_e prep_state;
  logic        start_q;
  logic [9:0]  n_id_q;
  logic        n_scid_q;
  logic [4:0]  slot_in;
  logic [3:0]  symbol_in;
  logic [2:0]  first_in;
  logic [6:0]  prep_count;
  logic [2:0]  prep_first;
  logic [4:0]  slot_q;
  logic [3:0]  symbol_q;
  logic [8:0]  symbol_term;
  logic [13:0] id_shift;
  logic [10:0] scid_term;
  logic [13:0] product;
  logic [30:0] prep_x1;
  logic [30:0] prep_x2;
  logic [30:0] run_x1;
  logic [30:0] run_x2;
  logic [30:0] next_x1;
  logic [30:0] next_x2;

  // One step of x1: x1(n+31) = x1(n+3) + x1(n)
  function automatic logic [30:0] advance_x1(input logic [30:0] state, input int steps);
    logic [30:0] next;
    next = state;
    for (int i = 0; i < steps; i++) begin
      next = {next[3] ^ next[0], next[30:1]};
    end
    return next;
  endfunction

  // One step of x2: x2(n+31) = x2(n+3) + x2(n+2) + x2(n+1) + x2(n)
  function automatic logic [30:0] advance_x2(input logic [30:0] state, input int steps);
    logic [30:0] next;
    next = state;
    for (int i = 0; i < steps; i++) begin
      next = {next[3] ^ next[2] ^ next[1] ^ next[0], next[30:1]};
    end
    return next;
  endfunction

  // Inputs registered beside the generator
  // The identities come from the register block at the spine's west end and
  // the start from the sequencer's decode; a start acts one cycle later, which
  // the sequencer's lead time covers.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
    end else begin
      start_q <= prep_start;
    end
  end

  always_ff @(posedge clk) begin
    n_id_q    <= n_id;
    n_scid_q  <= n_scid;
    slot_in   <= slot;
    symbol_in <= symbol;
    first_in  <= first;
  end

  // Preparation sequence
  // c_init = 2^17 (14 n_s + l + 1)(2 N_ID + 1) + 2 N_ID + n_SCID mod 2^31:
  // only 14 bits of the product survive, formed by shift and add.
  always_ff @(posedge clk) begin
    if (rst) begin
      prep_state <= PREP_IDLE;
      prep_count <= '0;
    end else if (start_q) begin
      prep_state <= PREP_TERMS;
      prep_first <= first_in;
      slot_q     <= slot_in;
      symbol_q   <= symbol_in;
      id_shift   <= {3'b000, n_id_q, 1'b1};
      scid_term  <= {n_id_q, n_scid_q};
    end else begin
      case (prep_state)
        PREP_TERMS: begin
          symbol_term <= {slot_q, 4'b0000} - {3'b000, slot_q, 1'b0} + {5'b00000, symbol_q} + 9'd1;
          product     <= '0;
          prep_count  <= '0;
          prep_state  <= PREP_MULTIPLY;
        end
        PREP_MULTIPLY: begin
          if (symbol_term[0]) begin
            product <= product + id_shift;
          end
          symbol_term <= {1'b0, symbol_term[8:1]};
          id_shift    <= {id_shift[12:0], 1'b0};
          prep_count  <= prep_count + 7'd1;
          if (prep_count == 7'd8) begin
            prep_state <= PREP_SEED;
          end
        end
        PREP_SEED: begin
          prep_count <= '0;
          prep_state <= PREP_ADVANCE;
        end
        PREP_ADVANCE: begin
          prep_count <= prep_count + 7'd1;
          if (prep_count == 7'(ADVANCE_STEPS - 1)) begin
            prep_count <= '0;
            prep_state <= (prep_first == 3'd0) ? PREP_READY : PREP_OFFSET;
          end
        end
        PREP_OFFSET: begin
          prep_count <= prep_count + 7'd1;
          if (prep_count[2:0] == prep_first - 3'd1) begin
            prep_state <= PREP_READY;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Prepared sequence state, without reset to keep it off the reset tree
  always_ff @(posedge clk) begin
    case (prep_state)
      PREP_SEED: begin
        prep_x1 <= 31'd1;
        prep_x2 <= {product, 6'b000000, scid_term};
      end
      PREP_ADVANCE: begin
        prep_x1 <= advance_x1(prep_x1, ADVANCE_BITS);
        prep_x2 <= advance_x2(prep_x2, ADVANCE_BITS);
      end
      PREP_OFFSET: begin
        prep_x1 <= advance_x1(prep_x1, 2);
        prep_x2 <= advance_x2(prep_x2, 2);
      end
      default: begin
      end
    endcase
  end

  assign prep_ready = (prep_state == PREP_READY);

  // Running state, two bits per RE
  // No reset: the state is loaded before any beat uses it
  always_comb begin
    next_x1 = run_x1;
    next_x2 = run_x2;
    if (load) begin
      next_x1 = prep_x1;
      next_x2 = prep_x2;
    end else if (step && stride8) begin
      next_x1 = advance_x1(run_x1, 16);
      next_x2 = advance_x2(run_x2, 16);
    end else if (step) begin
      next_x1 = advance_x1(run_x1, 2);
      next_x2 = advance_x2(run_x2, 2);
    end
  end

  always_ff @(posedge clk) begin
    run_x1 <= next_x1;
    run_x2 <= next_x2;
  end

  // Reference bits c(2k), c(2k+1)
  // Registered from the next state, so that they equal the bits of the
  // running state and the wires to the spine stages start at a register.
  // bits_copy, {b1, b0} again, serves the other half of the spine.
  always_ff @(posedge clk) begin
    b0        <= next_x1[0] ^ next_x2[0];
    b1        <= next_x1[1] ^ next_x2[1];
    bits_copy <= {next_x1[1] ^ next_x2[1], next_x1[0] ^ next_x2[0]};
  end

endmodule
