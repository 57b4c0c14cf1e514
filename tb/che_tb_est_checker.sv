// ---------------------------------------------------------------------------
// che_tb_est_checker.sv
// Estimate and whitening-factor collector and checker
// ---------------------------------------------------------------------------
module che_tb_est_checker
  import che_tb_pkg::*;
(
  input  logic          clk,
  input  logic [7:0]    est_valid,
  input  logic [511:0]  est_data,
  input  logic          est_tag_kind,
  input  logic [2:0]    est_tag_port,
  input  logic [10:0]   est_tag_index,
  input  logic [1:0]    est_tag_beat
);

  // Record slots: estimates per (unit, cdm, occ, k, beat), factors per (unit, prb, beat)
  localparam int EST_SLOTS = MAX_UNITS * 2 * 2 * MAX_RE * 2;
  localparam int W_SLOTS   = MAX_UNITS * MAX_PRB * 4;

  // Detail lines printed per kind of mismatch before only counting
  localparam int DETAIL_LIMIT = 5;

  logic [127:0] est_mem [0:EST_WORDS-1];
  logic [255:0] w_mem [0:W_WORDS-1];
  logic [255:0] w_got [0:W_WORDS-1];
  logic [7:0]   est_seen [0:EST_SLOTS-1];
  logic [7:0]   w_seen [0:W_SLOTS-1];

  // Configuration
  int          n_prb = 1;
  int          n_re = 6;
  int          units = 1;
  bit          pair = 1'b0;
  logic [7:0]  enable_mask = 8'hFF;
  bit          check_values = 1'b0;
  int          est_tol = 0;
  int          w_tol = 0;
  int          value_units = 1;
  bit          active = 1'b0;

  // Partition p is compared with the model's partition p - rotate, the
  // RE buffer having moved the vectors by as many partitions
  int          rotate = 0;

  // Every partition received the same REs: its records must equal those of
  // the lowest valid partition, beat by beat
  bit          mirror = 1'b0;

  // Counters
  int est_beats = 0;
  int w_beats = 0;
  int est_mismatches = 0;
  int tag_errors = 0;
  int duplicates = 0;
  int pair_unit1_factors = 0;
  int mirror_mismatches = 0;
  int nonzero_estimates = 0;
  int unit_compared [0:MAX_UNITS-1];

  // Largest and root-mean-square differences from the model
  int  est_largest = 0;
  real w_largest = 0.0;
  real est_square = 0.0;
  real w_square = 0.0;
  int  est_components = 0;
  int  w_components = 0;

  // Limits of the root-mean-square differences, negative where the case gives none
  real est_rms_tol = -1.0;
  real w_rms_tol = -1.0;
  int unit_mismatches [0:MAX_UNITS-1];
  longint first_cycle = -1;
  longint last_cycle = -1;
  longint cycle = 0;
  longint last_unit_cycle [0:MAX_UNITS-1];

  function automatic void configure(int prb_count, int unit_count, bit is_pair, logic [7:0] mask,
                                    bit values, int estimate_tolerance, int factor_tolerance);
    n_prb = prb_count;
    n_re = 6 * prb_count;
    units = unit_count;
    value_units = unit_count;
    pair = is_pair;
    enable_mask = mask;
    check_values = values;
    est_tol = estimate_tolerance;
    w_tol = factor_tolerance;
  endfunction

  function automatic bit load(string est_path, string w_path);
    int fd;
    fd = $fopen(est_path, "r");
    if (fd == 0) begin
      fail($sformatf("expected estimates %s not found", est_path));
      return 1'b0;
    end
    $fclose(fd);
    fd = $fopen(w_path, "r");
    if (fd == 0) begin
      fail($sformatf("expected whitening factors %s not found", w_path));
      return 1'b0;
    end
    $fclose(fd);
    for (int i = 0; i < EST_WORDS; i++) begin
      est_mem[i] = 'x;
    end
    for (int i = 0; i < W_WORDS; i++) begin
      w_mem[i] = 'x;
    end
    $readmemh(est_path, est_mem);
    $readmemh(w_path, w_mem);
    return 1'b1;
  endfunction

  // Forget every record, start collecting
  function automatic void clear();
    for (int i = 0; i < EST_SLOTS; i++) begin
      est_seen[i] = 8'h00;
    end
    for (int i = 0; i < W_SLOTS; i++) begin
      w_seen[i] = 8'h00;
    end
    est_beats = 0;
    w_beats = 0;
    est_mismatches = 0;
    tag_errors = 0;
    duplicates = 0;
    pair_unit1_factors = 0;
    mirror_mismatches = 0;
    nonzero_estimates = 0;
    est_largest = 0;
    w_largest = 0.0;
    est_square = 0.0;
    w_square = 0.0;
    est_components = 0;
    w_components = 0;
    first_cycle = -1;
    last_cycle = -1;
    for (int u = 0; u < MAX_UNITS; u++) begin
      last_unit_cycle[u] = -1;
      unit_compared[u] = 0;
      unit_mismatches[u] = 0;
    end
    active = 1'b1;
  endfunction

  function automatic void stop();
    active = 1'b0;
  endfunction

  function automatic int units_with_factors();
    return pair ? 1 : units;
  endfunction

  // Component-wise compare of one 64-bit estimate beat
  function automatic bit beat_within(logic [63:0] got, logic [63:0] expected);
    int difference;
    if ($isunknown(expected)) begin
      return 1'b0;
    end
    for (int c = 0; c < 4; c++) begin
      difference = int'($signed(got[16 * c +: 16])) - int'($signed(expected[16 * c +: 16]));
      if (difference > est_largest) begin
        est_largest = difference;
      end
      if (-difference > est_largest) begin
        est_largest = -difference;
      end
      est_square += real'(difference) * real'(difference);
      est_components++;
      if (difference > est_tol || difference < -est_tol) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Mantissas compared at the expected exponent (value = mantissa * 2^-exponent),
  // clamp flag and unused bits exact
  function automatic bit factor_within(logic [255:0] got, logic [255:0] expected);
    real scale;
    real difference;
    int shift;
    if ($isunknown(expected)) begin
      return 1'b0;
    end
    shift = int'(expected[124:120]) - int'(got[124:120]);
    scale = 1.0;
    for (int i = 0; i < shift; i++) begin
      scale = scale * 2.0;
    end
    for (int i = 0; i < -shift; i++) begin
      scale = scale / 2.0;
    end
    for (int half = 0; half < 2; half++) begin
      for (int i = 0; i < 8; i++) begin
        difference = real'($signed(got[128 * half + 15 * i +: 15])) * scale -
                     real'($signed(expected[128 * half + 15 * i +: 15]));
        if (difference > w_largest) begin
          w_largest = difference;
        end
        if (-difference > w_largest) begin
          w_largest = -difference;
        end
        w_square += difference * difference;
        w_components++;
        if (difference > real'(w_tol) || difference < -real'(w_tol)) begin
          return 1'b0;
        end
      end
    end
    return got[127:125] == expected[127:125] && got[255:248] == expected[255:248];
  endfunction

  function automatic int model_partition(int p);
    return (p - rotate + N_PART) % N_PART;
  endfunction

  function automatic void tag_error(string message);
    tag_errors++;
    if (tag_errors <= DETAIL_LIMIT) begin
      fail(message);
    end
  endfunction

  // Estimate beat
  function automatic void take_estimate(int p);
    int unit;
    int cdm;
    int occ;
    int k;
    int beat;
    int slot;
    int index;
    logic [127:0] expected_word;
    logic [63:0] expected;
    logic [63:0] got;
    unit = int'(est_tag_port[2]);
    cdm = int'(est_tag_port[1]);
    occ = int'(est_tag_port[0]);
    k = int'(est_tag_index);
    beat = int'(est_tag_beat);
    if (unit >= units || k >= n_re || beat > 1) begin
      tag_error($sformatf("estimate tag out of range: unit %0d k %0d beat %0d (units %0d, N_RE %0d)",
                          unit, k, beat, units, n_re));
      return;
    end
    slot = (((unit * 2 + cdm) * 2 + occ) * MAX_RE + k) * 2 + beat;
    if (est_seen[slot][p]) begin
      duplicates++;
      if (duplicates <= DETAIL_LIMIT) begin
        fail($sformatf("estimate unit %0d cdm %0d occ %0d k %0d beat %0d partition %0d arrived twice",
                       unit, cdm, occ, k, beat, p));
      end
      return;
    end
    est_seen[slot][p] = 1'b1;
    if (!check_values || unit >= value_units) begin
      return;
    end
    index = (((unit * 2 + cdm) * 2 + occ) * n_re + k) * N_PART + model_partition(p);
    expected_word = est_mem[index];
    expected = (beat == 0) ? expected_word[63:0] : expected_word[127:64];
    got = est_data[64 * p +: 64];
    unit_compared[unit]++;
    if (!beat_within(got, expected)) begin
      est_mismatches++;
      unit_mismatches[unit]++;
      if (est_mismatches <= DETAIL_LIMIT) begin
        fail($sformatf("estimate unit %0d cdm %0d occ %0d k %0d beat %0d partition %0d: got %016h expected %016h (tolerance %0d)",
                       unit, cdm, occ, k, beat, p, got, expected, est_tol));
      end
    end
  endfunction

  // Whitening-factor beat
  function automatic void take_factor(int p);
    int unit;
    int prb;
    int beat;
    int slot;
    int index;
    unit = int'(est_tag_port[2]);
    prb = int'(est_tag_index);
    beat = int'(est_tag_beat);

    // Unit 1 of a pair keeps unit 0's W and sends none
    if (pair && unit == 1) begin
      pair_unit1_factors++;
      if (pair_unit1_factors <= DETAIL_LIMIT) begin
        fail($sformatf("pair: whitening factor from unit 1, PRB %0d beat %0d partition %0d", prb, beat, p));
      end
      return;
    end

    if (unit >= units_with_factors() || prb >= n_prb) begin
      tag_error($sformatf("whitening-factor tag out of range: unit %0d PRB %0d (factor units %0d, PRBs %0d)",
                          unit, prb, units_with_factors(), n_prb));
      return;
    end
    slot = (unit * MAX_PRB + prb) * 4 + beat;
    if (w_seen[slot][p]) begin
      duplicates++;
      if (duplicates <= DETAIL_LIMIT) begin
        fail($sformatf("whitening factor unit %0d PRB %0d beat %0d partition %0d arrived twice",
                       unit, prb, beat, p));
      end
      return;
    end
    w_seen[slot][p] = 1'b1;
    index = (unit * n_prb + prb) * N_PART + p;
    w_got[index][64 * beat +: 64] = est_data[64 * p +: 64];
  endfunction

  // Mirrored REs: each valid partition's beat against the lowest one's
  function automatic void compare_partitions();
    int first;
    first = -1;
    if (est_valid[0] && !est_tag_kind && est_data[63:0] != 64'h0) begin
      nonzero_estimates++;
    end
    for (int p = 0; p < N_PART; p++) begin
      if (est_valid[p] && first < 0) begin
        first = p;
      end else if (est_valid[p] && est_data[64 * p +: 64] !== est_data[64 * first +: 64]) begin
        mirror_mismatches++;
        if (mirror_mismatches <= DETAIL_LIMIT) begin
          fail($sformatf("mirrored REs: %s tag port %0d index %0d beat %0d, partition %0d sent %016h, partition %0d %016h",
                         est_tag_kind ? "whitening factor" : "estimate", est_tag_port, est_tag_index, est_tag_beat,
                         p, est_data[64 * p +: 64], first, est_data[64 * first +: 64]));
        end
      end
    end
  endfunction

  // Collector
  always @(posedge clk) begin
    cycle++;
    if (active && est_valid != 8'h00) begin
      if (first_cycle < 0) begin
        first_cycle = cycle;
      end
      last_cycle = cycle;
      if (est_tag_port[2] < MAX_UNITS) begin
        last_unit_cycle[est_tag_port[2]] = cycle;
      end
      if (est_valid != enable_mask) begin
        tag_error($sformatf("est_valid 0x%02h differs from the enabled partitions 0x%02h", est_valid, enable_mask));
      end
      if (mirror) begin
        compare_partitions();
      end
      for (int p = 0; p < N_PART; p++) begin
        if (est_valid[p]) begin
          if (est_tag_kind) begin
            w_beats++;
            take_factor(p);
          end else begin
            est_beats++;
            take_estimate(p);
          end
        end
      end
    end
  end

  // A slot that was stopped early: every record that arrived is tagged
  // within the slot's configuration, arrived once and matches the model;
  // factors are compared where all four beats arrived
  function automatic void partial_check(string label);
    int factor_mismatches;
    int factors_complete;
    int slot;
    int index;
    int model_index;
    factor_mismatches = 0;
    factors_complete = 0;
    for (int unit = 0; unit < units_with_factors(); unit++) begin
      for (int prb = 0; prb < n_prb; prb++) begin
        for (int p = 0; p < N_PART; p++) begin
          slot = (unit * MAX_PRB + prb) * 4;
          if (w_seen[slot][p] && w_seen[slot + 1][p] && w_seen[slot + 2][p] && w_seen[slot + 3][p]) begin
            factors_complete++;
            index = (unit * n_prb + prb) * N_PART + p;
            model_index = (unit * n_prb + prb) * N_PART + model_partition(p);
            if (check_values && unit < value_units && !factor_within(w_got[index], w_mem[model_index])) begin
              factor_mismatches++;
              if (factor_mismatches <= DETAIL_LIMIT) begin
                fail($sformatf("%s: whitening factor unit %0d PRB %0d partition %0d: got %064h expected %064h (tolerance %0d)",
                               label, unit, prb, p, w_got[index], w_mem[model_index], w_tol));
              end
            end
          end
        end
      end
    end
    if (duplicates == 0 && tag_errors == 0 && est_mismatches == 0 && factor_mismatches == 0) begin
      pass($sformatf("%s: %0d estimate beats and %0d complete factors, each once, tagged within the slot%s",
                     label, est_beats, factors_complete, check_values ? " and matching the model" : ""));
    end else begin
      fail($sformatf("%s: %0d duplicated, %0d tag errors, %0d estimate beats and %0d factors off the model",
                     label, duplicates, tag_errors, est_mismatches, factor_mismatches));
    end
    active = 1'b0;
  endfunction

  // The factor beats of unit 0 are counted by PRB, so a PRB sent twice or
  // not at all shows even where the tags are in range
  function automatic void check_pair_factors(string label);
    int factor_prbs;
    int slot;
    int unit_beats;
    factor_prbs = 0;
    unit_beats = 2 * 2 * n_re * 2 * $countones(enable_mask);
    for (int prb = 0; prb < n_prb; prb++) begin
      slot = prb * 4;
      if (w_seen[slot] == enable_mask && w_seen[slot + 1] == enable_mask &&
          w_seen[slot + 2] == enable_mask && w_seen[slot + 3] == enable_mask) begin
        factor_prbs++;
      end
    end
    if (factor_prbs == n_prb && pair_unit1_factors == 0 && w_beats == n_prb * 4 * $countones(enable_mask)) begin
      pass($sformatf("%s: pair sent one whitening factor per PRB (%0d PRBs, %0d beats, unit 0 only)",
                     label, n_prb, w_beats));
    end else begin
      fail($sformatf("%s: pair sent %0d factor beats for %0d PRBs (%0d PRBs complete, %0d beats from unit 1)",
                     label, w_beats, n_prb, factor_prbs, pair_unit1_factors));
    end
    if (!check_values) begin
      return;
    end

    // The model whitens both units with unit 0's W
    if (unit_compared[0] == unit_beats && unit_compared[1] == unit_beats &&
        unit_mismatches[0] == 0 && unit_mismatches[1] == 0) begin
      pass($sformatf("%s: %0d estimate beats of each unit match the model, which whitens both with unit 0's W",
                     label, unit_beats));
    end else begin
      fail($sformatf("%s: pair estimates against the model: unit 0 %0d of %0d beats compared, %0d off; unit 1 %0d of %0d, %0d off",
                     label, unit_compared[0], unit_beats, unit_mismatches[0],
                     unit_compared[1], unit_beats, unit_mismatches[1]));
    end
  endfunction

  // Root-mean-square differences over the slot, against the case's limits
  function automatic void check_rms(string label);
    real est_rms;
    real w_rms;
    est_rms = (est_components > 0) ? $sqrt(est_square / real'(est_components)) : 0.0;
    w_rms = (w_components > 0) ? $sqrt(w_square / real'(w_components)) : 0.0;
    note($sformatf("%s: root-mean-square difference from the model: estimates %0.3f LSB over %0d components, whitening factors %0.3f LSB over %0d mantissas",
                   label, est_rms, est_components, w_rms, w_components));
    if (est_rms_tol < 0.0 || w_rms_tol < 0.0) begin
      return;
    end
    if (est_rms <= est_rms_tol && w_rms <= w_rms_tol) begin
      pass($sformatf("%s: root-mean-square differences %0.3f and %0.3f LSB within %0.3f and %0.3f",
                     label, est_rms, w_rms, est_rms_tol, w_rms_tol));
    end else begin
      fail($sformatf("%s: root-mean-square differences %0.3f and %0.3f LSB, limits %0.3f and %0.3f",
                     label, est_rms, w_rms, est_rms_tol, w_rms_tol));
    end
  endfunction

  // Completeness and factor values, at the end of a slot
  function automatic void final_check(string label);
    int missing;
    int factor_mismatches;
    int slot;
    int index;
    int model_index;
    int expected_est;
    int expected_w;
    int enabled;
    missing = 0;
    factor_mismatches = 0;
    enabled = $countones(enable_mask);

    for (int unit = 0; unit < units; unit++) begin
      for (int cdm = 0; cdm < 2; cdm++) begin
        for (int occ = 0; occ < 2; occ++) begin
          for (int k = 0; k < n_re; k++) begin
            for (int beat = 0; beat < 2; beat++) begin
              slot = (((unit * 2 + cdm) * 2 + occ) * MAX_RE + k) * 2 + beat;
              if (est_seen[slot] != enable_mask) begin
                missing++;
                if (missing <= DETAIL_LIMIT) begin
                  fail($sformatf("%s: estimate unit %0d cdm %0d occ %0d k %0d beat %0d missing on partitions 0x%02h",
                                 label, unit, cdm, occ, k, beat, enable_mask & ~est_seen[slot]));
                end
              end
            end
          end
        end
      end
    end

    for (int unit = 0; unit < units_with_factors(); unit++) begin
      for (int prb = 0; prb < n_prb; prb++) begin
        for (int beat = 0; beat < 4; beat++) begin
          slot = (unit * MAX_PRB + prb) * 4 + beat;
          if (w_seen[slot] != enable_mask) begin
            missing++;
            if (missing <= DETAIL_LIMIT) begin
              fail($sformatf("%s: whitening factor unit %0d PRB %0d beat %0d missing on partitions 0x%02h",
                             label, unit, prb, beat, enable_mask & ~w_seen[slot]));
            end
          end
        end
        if (check_values && unit < value_units) begin
          for (int p = 0; p < N_PART; p++) begin
            if (enable_mask[p]) begin
              index = (unit * n_prb + prb) * N_PART + p;
              model_index = (unit * n_prb + prb) * N_PART + model_partition(p);
              if (!factor_within(w_got[index], w_mem[model_index])) begin
                factor_mismatches++;
                if (factor_mismatches <= DETAIL_LIMIT) begin
                  fail($sformatf("%s: whitening factor unit %0d PRB %0d partition %0d: got %064h expected %064h (tolerance %0d)",
                                 label, unit, prb, p, w_got[index], w_mem[model_index], w_tol));
                end
              end
            end
          end
        end
      end
    end

    expected_est = units * 2 * 2 * n_re * 2 * enabled;
    expected_w = units_with_factors() * n_prb * 4 * enabled;
    if (missing == 0 && duplicates == 0 && tag_errors == 0) begin
      pass($sformatf("%s: every record arrived once on partitions 0x%02h (%0d estimate beats, %0d factor beats)",
                     label, enable_mask, est_beats, w_beats));
    end else begin
      fail($sformatf("%s: records: %0d missing, %0d duplicated, %0d tag errors (%0d of %0d estimate beats, %0d of %0d factor beats)",
                     label, missing, duplicates, tag_errors, est_beats, expected_est, w_beats, expected_w));
    end

    // One W per PRB in a pair, used by the estimates of both units
    if (pair) begin
      check_pair_factors(label);
    end

    if (mirror) begin
      if (mirror_mismatches == 0 && nonzero_estimates > 0 && w_beats > 0) begin
        pass($sformatf("%s: partitions 0x%02h sent equal records for equal REs (%0d estimate beats, %0d of partition 0 nonzero, %0d factor beats)",
                       label, enable_mask, est_beats, nonzero_estimates, w_beats));
      end else begin
        fail($sformatf("%s: %0d beats differ between partitions that received equal REs, %0d nonzero estimate beats of partition 0",
                       label, mirror_mismatches, nonzero_estimates));
      end
    end

    if (check_values) begin
      note($sformatf("%s: largest difference from the model: estimates %0d LSB, whitening factors %0.2f LSB",
                     label, est_largest, w_largest));
      check_rms(label);
      if (est_mismatches == 0 && factor_mismatches == 0) begin
        pass($sformatf("%s: estimates within %0d LSB and whitening factors within %0d LSB of the model",
                       label, est_tol, w_tol));
      end else begin
        fail($sformatf("%s: %0d estimate beats and %0d factor words outside tolerance",
                       label, est_mismatches, factor_mismatches));
      end
    end else begin
      note($sformatf("%s: values not compared (random REs)", label));
    end
    active = 1'b0;
  endfunction

endmodule
