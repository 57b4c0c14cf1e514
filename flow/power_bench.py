# ---------------------------------------------------------------------------
# power_bench.py
# Sources of the gate-level power bench
# ---------------------------------------------------------------------------
import argparse
import gzip
import subprocess
import re
import sys
from pathlib import Path

# Cell models from the kit's Liberty functions: the kit's own Verilog models
# took more than 6 GB to compile with one partition netlist.
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUPS = ["AO", "INVBUF", "OA", "SIMPLE"]

# The integrated clock gate is a state table, which Liberty functions leave
# out: a latch open while the clock is low, and an AND gate.
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end
  assign GCLK = CLK & enable_latch;
endmodule
"""

def patch(text, anchor, replacement, name):
    if text.count(anchor) != 1:
        sys.exit(f"power_bench: {name} not found once in its source")
    return text.replace(anchor, replacement)


def physical_cells(netlists, models):
    # Taps, fillers and decaps carry no logic; the kit models some of them only.
    defined = set(re.findall(r"^module\s+(\w+)", models, re.M))
    masters = set()
    for netlist in netlists:
        masters.update(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s", netlist, re.M))
    return "".join(f"module {name} ();\nendmodule\n" for name in sorted(masters - defined))


def cell_models(library_dir, out):
    libraries = []
    for vt in FLAVOURS.values():
        for group in GROUPS:
            libraries.append(sorted(library_dir.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib.gz"))[0])
        libraries.append(library_dir / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    reads = []
    for library in libraries:
        if library.suffix == ".gz":
            plain = out / library.name.removesuffix(".gz")
            plain.write_bytes(gzip.decompress(library.read_bytes()))
            library = plain
        reads.append(f"read_liberty -ignore_miss_func {library}")
    script = "; ".join(reads + [f"write_verilog -noattr {out / 'liberty_cells.v'}"])
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    models = (out / "liberty_cells.v").read_text()
    for library in libraries:
        if "SEQ" in library.name:
            for name in re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", library.read_text()):
                models += CLOCK_GATE.format(name=name)
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--library-dir", required=True)
    parser.add_argument("--part-netlist", help="partition netlist for one instance")
    parser.add_argument("--instance", default="u_part0", help="instance that takes the netlist, or all")
    parser.add_argument("--top-netlist", help="top netlist in place of the top's RTL")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sources = [Path("rtl/che_pkg.sv"), Path("tb/che_tb_pkg.sv")]

    # Bench
    for path in sorted(Path("tb").glob("*.sv")):
        if path.name != "che_tb_pkg.sv":
            sources.append(path)

    # Design: partition RTL, top RTL or netlist
    # With --instance all, every partition takes the netlist under its own
    # module name; otherwise the one instance takes a renamed copy.
    every_instance = args.part_netlist and args.instance == "all"
    top = Path("rtl/nefta_che.sv").read_text()
    for path in sorted(Path("rtl").glob("*.sv")):
        if path.name in ("che_pkg.sv", "nefta_che.sv"):
            continue
        if every_instance and path.name == "che_part.sv":
            continue
        sources.append(path)
    # The top netlist takes the place of the top's RTL, and the renamed
    # partition instance is then one of its cells.
    top_name = "nefta_che.sv"
    if args.top_netlist:
        top = Path(args.top_netlist).read_text()
        top_name = "nefta_che_gate.v"
    if args.part_netlist:
        netlist = Path(args.part_netlist).read_text()
        if not every_instance:
            netlist = patch(netlist, "module che_part (", "module che_part_gate (", "module che_part")
            top = patch(top, f" che_part {args.instance} (", f" che_part_gate {args.instance} (", args.instance)
        (out / "che_part_gate.v").write_text(netlist)
        sources.append(out / "che_part_gate.v")
    (out / top_name).write_text(top)
    sources.append(out / top_name)

    # Wrapper and cell models
    sources.append(Path("flow/power_window.sv"))
    models = cell_models(Path(args.library_dir), out)
    netlists = [Path(path).read_text() for path in (args.part_netlist, args.top_netlist) if path]
    (out / "cells.v").write_text(models + physical_cells(netlists, models))
    # Only the nets of the netlist are traced, since tracing the bench or
    # every cell's pins took more than 6 GB to compile; pins get their nets'
    # activity afterwards. The rules go by scope: a rule by file also holds
    # for the netlist placed under that file's modules.
    rules = ["`verilator_config", 'tracing_off -scope "*"']
    if args.part_netlist:
        module = "che_part" if every_instance else "che_part_gate"
        instances = "u_part*" if every_instance else args.instance
        rules.append(f'tracing_on -scope "power_window.tb.dut.{instances}" -levels 1')
        rules.append(f'no_inline -module "{module}"')
    if args.top_netlist:
        rules.append('tracing_on -scope "power_window.tb.dut" -levels 1')
        rules.append('no_inline -module "nefta_che"')
    (out / "trace.vlt").write_text("\n".join(rules) + "\n")
    files = [str(out / "trace.vlt")] + [str(path) for path in sources] + ["-v", str(out / "cells.v")]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"power_bench: {len(sources)} sources in {out / 'files.f'}")


if __name__ == "__main__":
    main()
