#!/usr/bin/env python3
"""Equivalence proofs of the mutant survivors that no run can catch.

For each proof, two copies of one RTL module are written to the build folder: copy a with only the
edits that the miter needs (ports for the SRAM), and copy b with the mutant's change as well. A
miter compares them, and Yosys's SAT solver proves by temporal induction, from a start of zeros as
the sign-off's own proof starts, that the miter's 'differ' output never rises. Where a register
that no output shows could differ in the induction step, both copies bring their registers out on
a port 'state_o' and the miter compares them too: a stronger property than equal outputs, which
the change must still keep. Each proof has a
control: a nearby change that the benches do catch, whose proof must fail, which shows that the
miter sees a change of that kind.

Usage: mutant_proofs.py OUT_DIR [NAME ...]

The script exits with 1 when any mutant's proof does not succeed or any control's proof does not
fail; an undecided proof (the induction bound reached) counts as a failure of the check. Each
result line is printed and written to OUT_DIR/summary.txt.
"""

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

# a proof that needs more steps than this is undecided, which fails the check
MAX_STEPS = 40
TIMEOUT_S = 600


def edit(text, old, new, what, expected=1):
    """Replace exact occurrences, so that an edit that no longer fits the RTL stops the run."""
    count = text.count(old)
    if count != expected:
        raise SystemExit(f"edit '{what}' found {count} matches instead of {expected}")
    return text.replace(old, new)


# The histogram engine's SRAM instance becomes ports, so that the miter can stand in for the SRAMs.
ENGINE_PORTS = (
    "  output logic [31:0]  bin_rdata\n);",
    "  output logic [31:0]  bin_rdata,\n"
    "  output logic         ram_gate_o,\n"
    "  output logic         ram_ce_o,\n"
    "  output logic         ram_we_o,\n"
    "  output logic [7:0]   ram_addr_o,\n"
    "  output logic [31:0]  ram_wd_o,\n"
    "  input  logic [31:0]  ram_rd_i\n);",
    "engine SRAM ports",
)
ENGINE_RAM = (
    "  hist_ram u_ram (\n"
    "    .clk         (gated_clk),\n"
    "    .chip_enable (ram_enable),\n"
    "    .write_enable(ram_write),\n"
    "    .address     (ram_address),\n"
    "    .write_data  (ram_wdata),\n"
    "    .read_data   (ram_rdata)\n"
    "  );",
    "  assign ram_gate_o = clock_enable || scan_en;\n"
    "  assign ram_ce_o   = ram_enable;\n"
    "  assign ram_we_o   = ram_write;\n"
    "  assign ram_addr_o = ram_address;\n"
    "  assign ram_wd_o   = ram_wdata;\n"
    "  assign ram_rdata  = ram_rd_i;",
    "engine SRAM instance",
)
# The clock gate passes a rising edge exactly when its enable or its test enable is high at that
# edge, so each register behind it is modelled as a register of the free clock with that enable.
ENGINE_GATE = (
    "  clock_gate u_clock_gate (\n"
    "    .clk        (clk),\n"
    "    .enable     (clock_enable),\n"
    "    .test_enable(scan_en),\n"
    "    .gated_clk  (gated_clk)\n"
    "  );",
    "  assign gated_clk = clk;",
    "engine clock gate",
)
ENGINE_ENABLE = (
    "always_ff @(posedge gated_clk) begin",
    "always_ff @(posedge clk) if (clock_enable || scan_en) begin",
    "engine registers behind the gate",
    3,
)
ENGINE_STATE = ("{sample, sample_valid, phase, write_pending, bus_cycle, clearing, clear_address, "
                "rmw_index}", 8 + 1 + 1 + 1 + 1 + 1 + 8 + 8)
SLICE_STATE = ("{status_h1, status_pre, status_thr, status_events, lane_en, draining, drain_count}",
               8 + 8 + 24 + 32 + 1 + 1 + 3)

# mutant 4 and its control: the upper clamp removed at one boundary of one level
CLAMP_FUNCTION = (
    "  // tap multiples for levels -3, -1, +1, +3",
    "  function automatic logic [8:0] clamp_changed(input logic signed [10:0] value);\n"
    "    if (value < -11'sd128) begin\n"
    "      return 9'h180;\n"
    "    end\n"
    "    return value[8:0];\n"
    "  endfunction\n\n"
    "  // tap multiples for levels -3, -1, +1, +3",
    "clamp without its upper limit",
)


def clamp_site(level):
    return (
        "      assign boundary_next[level][index] = clamp(boundary_wide[index] + pre_times[level]);",
        f"      if (level == {level} && index == 0) begin : g_changed\n"
        "        assign boundary_next[level][index] = clamp_changed(boundary_wide[index] + pre_times[level]);\n"
        "      end else begin : g_plain\n"
        "        assign boundary_next[level][index] = clamp(boundary_wide[index] + pre_times[level]);\n"
        "      end",
        f"upper clamp removed at level index {level}, low boundary",
    )


DRAIN_BLOCK = (
    "      if (drain_count == 3'd7) begin\n"
    "        draining    <= 1'b0;\n"
    "        tile_clk_en <= 1'b0;\n"
    "      end\n"
    "    end\n"
    "  end"
)

PROOFS = [
    {
        "name": "mutant_4",
        "change": "lane_thresholds: 'value > 11'sd128' stuck at 0 in the low boundary of level -1",
        "source": "rtl/lane/lane_thresholds.sv",
        "module": "lane_thresholds",
        "common": [],
        "changed": [CLAMP_FUNCTION, clamp_site(1)],
        "miter": "thresholds_miter.sv",
        "top": "thresholds_miter",
        # the sets load from the inputs at every edge and have no reset: after one edge every
        # register is a function of the inputs, so two steps from any state cover every state
        "method": "bounded",
        "expect": "proved",
    },
    {
        "name": "control_4",
        "change": "lane_thresholds: the same change in the low boundary of level +3",
        "source": "rtl/lane/lane_thresholds.sv",
        "module": "lane_thresholds",
        "common": [],
        "changed": [CLAMP_FUNCTION, clamp_site(3)],
        "miter": "thresholds_miter.sv",
        "top": "thresholds_miter",
        "method": "bounded",
        "expect": "failed",
    },
    {
        "name": "mutant_91",
        "change": "cluster_hist_engine: write_pending stuck at 1 in 'write_pending && bus_cycle' (bin_done)",
        "source": "rtl/top/cluster_hist_engine.sv",
        "module": "cluster_hist_engine",
        "common": [ENGINE_PORTS, ENGINE_RAM, ENGINE_GATE, ENGINE_ENABLE],
        "changed": [(
            "  assign bin_done  = write_pending && bus_cycle;",
            "  assign bin_done  = 1'b1 && bus_cycle;",
            "write_pending stuck at 1 in bin_done",
        )],
        "state": ENGINE_STATE,
        "miter": "engine_miter.sv",
        "top": "engine_miter",
        "method": "induction",
        "expect": "proved",
    },
    {
        "name": "control_91",
        "change": "cluster_hist_engine: bus_cycle stuck at 1 in 'write_pending && bus_cycle' (bin_done)",
        "source": "rtl/top/cluster_hist_engine.sv",
        "module": "cluster_hist_engine",
        "common": [ENGINE_PORTS, ENGINE_RAM, ENGINE_GATE, ENGINE_ENABLE],
        "changed": [(
            "  assign bin_done  = write_pending && bus_cycle;",
            "  assign bin_done  = write_pending && 1'b1;",
            "bus_cycle stuck at 1 in bin_done",
        )],
        "state": ENGINE_STATE,
        "miter": "engine_miter.sv",
        "top": "engine_miter",
        "method": "induction",
        "expect": "failed",
    },
    {
        "name": "mutant_98",
        "change": "cluster_hist_engine: update_read stuck at 1 in the SRAM's chip enable, so the SRAM reads in every idle cycle",
        "source": "rtl/top/cluster_hist_engine.sv",
        "module": "cluster_hist_engine",
        "common": [ENGINE_PORTS, ENGINE_RAM, ENGINE_GATE, ENGINE_ENABLE],
        "changed": [(
            "    end else if (update_read) begin\n      ram_enable  = 1'b1;",
            "    end else if (1'b1) begin\n      ram_enable  = 1'b1;",
            "update_read stuck at 1 in the chip enable",
        )],
        "state": ENGINE_STATE,
        "miter": "engine_miter.sv",
        "top": "engine_miter",
        "method": "induction",
        "expect": "proved",
    },
    {
        "name": "control_98",
        "change": "cluster_hist_engine: update_read stuck at 0 in the SRAM's chip enable, so updates read nothing",
        "source": "rtl/top/cluster_hist_engine.sv",
        "module": "cluster_hist_engine",
        "common": [ENGINE_PORTS, ENGINE_RAM, ENGINE_GATE, ENGINE_ENABLE],
        "changed": [(
            "    end else if (update_read) begin\n      ram_enable  = 1'b1;",
            "    end else if (1'b0) begin\n      ram_enable  = 1'b1;",
            "update_read stuck at 0 in the chip enable",
        )],
        "state": ENGINE_STATE,
        "miter": "engine_miter.sv",
        "top": "engine_miter",
        "method": "induction",
        "expect": "failed",
    },
    {
        "name": "mutant_106",
        "change": "cluster_lane_slice: draining stuck at 0 where 'else if (draining)' is false, in draining's own logic",
        "source": "rtl/top/cluster_lane_slice.sv",
        "module": "cluster_lane_slice",
        "common": [],
        "changed": [(
            DRAIN_BLOCK,
            DRAIN_BLOCK[: -len("    end\n  end")] + "    end else begin\n      draining <= 1'b0;\n    end\n  end",
            "draining forced to 0 in the false arm",
        )],
        "state": SLICE_STATE,
        "miter": "slice_miter.sv",
        "top": "slice_miter",
        "method": "induction",
        "expect": "proved",
    },
    {
        "name": "control_106",
        "change": "cluster_lane_slice: draining's condition stuck at 0, so draining is never cleared after the drain",
        "source": "rtl/top/cluster_lane_slice.sv",
        "module": "cluster_lane_slice",
        "common": [],
        "changed": [(
            DRAIN_BLOCK,
            DRAIN_BLOCK.replace("        draining    <= 1'b0;\n", ""),
            "draining not cleared at the drain's end",
        )],
        "state": SLICE_STATE,
        "miter": "slice_miter.sv",
        "top": "slice_miter",
        "method": "induction",
        "expect": "failed",
    },
]


def state_edits(state, width):
    """Bring the listed registers out on a port, after the last port and before endmodule."""
    return [
        ("\n);\n", f",\n  output logic [{width - 1}:0] state_o\n);\n", "state port"),
        ("\nendmodule", f"\n  assign state_o = {state};\n\nendmodule", "state assignment"),
    ]


def write_copy(proof, suffix, edits, out):
    text = (ROOT / proof["source"]).read_text()
    text = edit(text, f"module {proof['module']} ", f"module {proof['module']}_{suffix} ", "module name")
    for item in edits:
        text = edit(text, *item)
    if "state" in proof:
        for old, new, what in state_edits(*proof["state"]):
            text = edit(text, old, new, what)
    path = out / f"{proof['module']}_{suffix}.sv"
    path.write_text(f"// generated by tests/proofs/mutant_proofs.py from {proof['source']}\n" + text)
    return path


def run(proof, out):
    work = out / proof["name"]
    work.mkdir(parents=True, exist_ok=True)
    copy_a = write_copy(proof, "a", proof["common"], work)
    copy_b = write_copy(proof, "b", proof["common"] + proof["changed"], work)
    sources = [str(copy_a), str(copy_b), str(HERE / proof["miter"])]
    if proof["method"] == "bounded":
        prove = "sat -seq 2 -prove-skip 1 -prove differ 0 -verify -show-inputs"
        flatten = "flatten; opt_clean"
    else:
        prove = (f"sat -tempinduct -prove differ 0 -set-init-zero -maxsteps {MAX_STEPS} "
                 "-verify -show-inputs")
        flatten = "flatten; opt_clean"
    script = work / "prove.ys"
    script.write_text(
        "# generated by tests/proofs/mutant_proofs.py\n"
        f"read_slang {' '.join(sources)} --top {proof['top']}\n"
        f"hierarchy -top {proof['top']}\nproc\n{flatten}\n{prove}\n")
    log = work / "prove.log"
    try:
        with open(log, "w") as channel:
            status = subprocess.run(["yosys", "-q", "-l", str(log.with_suffix(".full.log")), "-s", str(script)],
                                    stdout=channel, stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return "undecided (time-out)"
    full = log.with_suffix(".full.log").read_text(errors="replace") if log.with_suffix(".full.log").exists() else ""
    if status == 0 and re.search(r"SUCCESS!", full):
        return "proved"
    if re.search(r"model found: FAIL!|Induction step failed|failed!", full, re.IGNORECASE) and \
            re.search(r"Called with -verify and proof did fail", full):
        if re.search(r"Reached maximum number of time steps", full):
            return "undecided (induction bound reached)"
        return "failed"
    return f"error (yosys exit {status}, see {log})"


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    out = pathlib.Path(sys.argv[1]).resolve()
    names = sys.argv[2:]
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    ok = True
    for proof in PROOFS:
        if names and proof["name"] not in names:
            continue
        result = run(proof, out)
        good = result == proof["expect"]
        ok &= good
        lines.append(f"{'PASS' if good else 'FAIL'}  {proof['name']:12s} {result:10s} "
                     f"(expected {proof['expect']}): {proof['change']}")
        print(lines[-1], flush=True)
    if not lines:
        raise SystemExit(f"no proof named {' '.join(names)}")
    lines.append("PASS" if ok else "FAIL")
    print(lines[-1])
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
