#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutant_proof.py : equivalence proofs of surviving RTL mutants
# ---------------------------------------------------------------------------
"""Prove a mutated copy of one RTL unit equal to the unit as written.

The mutated copy is written into the proof folder, never into rtl/. gatesyn
synthesizes the copy with every register kept, gatesyn ref writes the
unmutated RTL as the reference, and eqcheck compares the two. Only eqcheck's
exit 0 is a proof, and a control mutant that changes the function must end in
1. The script fails unless every proof run ends as its entry expects.

    python3 tools/mutant_proof.py --folder build/proofs NAME..
"""

import argparse
import os
import shutil
import subprocess
import sys

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
CELL_LIBS = [
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "fakeram_256x64.lib",
    "fakeram_256x128.lib",
]

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------
# Each entry names the unit, its RTL files, one edit on one line and the exit
# status that eqcheck must give. An entry marked open is an attempt that has
# not yet ended in a proof; it runs only when named.
LANE_FILES = ["rtl/pimc_pkg.sv", "rtl/pimc_clock_gate.sv", "rtl/pimc_lane.sv"]

PROOFS = {
    # Bit 16 of the sum inverted in the lower saturation compare. The bound
    # -2^19 is a multiple of 2^17, so the compare reads bits 22:19 only.
    "default-10": {
        "top": "pimc_lane", "files": LANE_FILES, "file": "rtl/pimc_pkg.sv", "line": 34,
        "old": "sum < -23'sd524288", "new": "(sum ^ 23'sh10000) < -23'sd524288", "expect": 0,
    },
    # Bit 11 of the same sum held at 0, which the compare does not read
    "seed2-8": {
        "top": "pimc_lane", "files": LANE_FILES, "file": "rtl/pimc_pkg.sv", "line": 34,
        "old": "sum < -23'sd524288", "new": "(sum & 23'sh7FF7FF) < -23'sd524288", "expect": 0,
    },
    # Update gate clocked on the falling edge. Its registers then take the
    # same values half a cycle early, and every reader samples them at least
    # one cycle after the load. That holds only with the update strobes of the
    # schedule, so the lane is proved with the slot engine and the update
    # schedule that drive it.
    "seed2-17": {
        "top": "pimc_lane_proof",
        "files": ["rtl/pimc_pkg.sv", "rtl/pimc_clock_gate.sv", "rtl/pimc_slot.sv", "rtl/pimc_nlms.sv",
                  "rtl/pimc_lane.sv"],
        "wrapper": "lane", "file": "rtl/pimc_lane.sv", "line": 121,
        "old": ".clk     (clk)", "new": ".clk     (~clk)", "expect": 0, "open": True,
        "job": ["mode: reset", "reset: {rst: 1}", "reset_cycles: 2", "constants: {scan_en: 0}"],
    },
    # real_load without its reset. A slot always passes phase 6 before the
    # phase 8 that reads the estimate, so the unit is proved with the slot
    # engine that drives its phase.
    "seed2-10": {
        "top": "pimc_sum_proof", "files": ["rtl/pimc_pkg.sv", "rtl/pimc_slot.sv", "rtl/pimc_sum.sv"],
        "wrapper": "sum", "file": "rtl/pimc_sum.sv", "line": 42,
        "old": "real_load     <= 1'b0;", "new": "real_load     <= slot_phase == 4'd6;", "expect": 0,
        "open": True, "job": ["mode: reset", "reset: {rst: 1}", "reset_cycles: 2"],
    },
    # Extra delta loads in slots without an update run. The update run
    # reloads delta_i in its own phase 4 before its landing in phase 7.
    "seed1-90": {
        "top": "pimc_lane_proof",
        "files": ["rtl/pimc_pkg.sv", "rtl/pimc_clock_gate.sv", "rtl/pimc_slot.sv", "rtl/pimc_nlms.sv",
                  "rtl/pimc_lane.sv"],
        "wrapper": "lane", "file": "rtl/pimc_lane.sv", "line": 75,
        "old": "update_run & (slot_phase == 4'd3)", "new": "(slot_phase == 4'd3)", "expect": 0,
        "open": True,
        "job": ["mode: reset", "reset: {rst: 1}", "reset_cycles: 2", "constants: {scan_en: 0}"],
    },
    # Control: bit 19 of the saturation sum, which moves the bound
    "control-bit19": {
        "top": "pimc_lane", "files": LANE_FILES, "file": "rtl/pimc_pkg.sv", "line": 34,
        "old": "sum < -23'sd524288", "new": "(sum ^ 23'sh80000) < -23'sd524288", "expect": 1,
    },
}

# ---------------------------------------------------------------------------
# Proof units
# ---------------------------------------------------------------------------
# Slot engine and one residual sum, wired as in the top level; every other
# input of the two is left free.
WRAPPERS = {
    "sum": """module pimc_sum_proof
  import pimc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      clear_done,
  input  logic [63:0]               s_rx_tdata,
  input  logic                      s_rx_tvalid,
  input  logic [63:0]               s_tx_tdata,
  input  logic                      s_tx_tvalid,
  input  logic [K-1:0]              estimate_active,
  input  logic signed [K-1:0][37:0] product,
  input  logic [31:0]               res_e1,
  input  logic                      res_sat1,
  input  logic [1:0]                tag_frozen,
  input  logic [1:0]                tag_trip,
  input  logic                      m_res_tready,
  output logic                      stream_ready,
  output logic                      slot_start,
  output logic [3:0]                slot_phase,
  output logic [31:0]               slot_index,
  output logic [31:0]               sample_count,
  output logic [63:0]               rx_sample,
  output logic [63:0]               tx_sample,
  output logic                      res_valid,
  output logic [31:0]               res_e,
  output logic [31:0]               res_r,
  output logic [31:0]               res_index,
  output logic                      res_sat,
  output logic [63:0]               m_res_tdata,
  output logic [7:0]                m_res_tuser,
  output logic                      m_res_tvalid
);

  pimc_slot u_slot (
    .clk (clk), .rst (rst), .scan_en (1'b0), .clear_done (clear_done),
    .s_rx_tdata (s_rx_tdata), .s_rx_tvalid (s_rx_tvalid),
    .s_tx_tdata (s_tx_tdata), .s_tx_tvalid (s_tx_tvalid), .stream_ready (stream_ready),
    .slot_start (slot_start), .slot_phase (slot_phase), .slot_index (slot_index),
    .sample_count (sample_count), .rx_sample (rx_sample), .tx_sample (tx_sample),
    .res_valid (res_valid), .res_e0 (res_e), .res_e1 (res_e1), .res_sat0 (res_sat),
    .res_sat1 (res_sat1), .res_even (~res_index[0]), .tag_frozen (tag_frozen),
    .tag_trip (tag_trip), .m_res_tdata (m_res_tdata), .m_res_tuser (m_res_tuser),
    .m_res_tvalid (m_res_tvalid), .m_res_tready (m_res_tready)
  );

  pimc_sum u_sum (
    .clk (clk), .rst (rst), .slot_phase (slot_phase), .slot_index (slot_index),
    .rx_sample (rx_sample[31:0]), .estimate_active (estimate_active), .product (product),
    .res_valid (res_valid), .res_e (res_e), .res_r (res_r), .res_index (res_index),
    .res_sat (res_sat)
  );

endmodule
""",
    "lane": """module pimc_lane_proof
  import pimc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          clear_done,
  input  logic [63:0]                   s_rx_tdata,
  input  logic                          s_rx_tvalid,
  input  logic [63:0]                   s_tx_tdata,
  input  logic                          s_tx_tvalid,
  input  logic                          res_valid,
  input  logic [31:0]                   res_e0,
  input  logic [31:0]                   res_e1,
  input  logic                          res_sat0,
  input  logic                          res_sat1,
  input  logic                          res_even,
  input  logic [1:0]                    tag_frozen,
  input  logic [1:0]                    tag_trip,
  input  logic                          m_res_tready,
  input  logic [4:0]                    cfg_mu,
  input  logic [NUM_GROUPS-1:0][4:0]    power_exp,
  input  logic [K-1:0][4:0]             lane_cand,
  input  logic [K-1:0]                  lane_active,
  input  logic [K-1:0]                  lane_upd_en,
  input  logic                          tag_valid,
  input  logic [NUM_CAND-1:0][35:0]     bank,
  input  logic                          lane_swap,
  input  logic                          lane_stage_we,
  input  logic [39:0]                   lane_stage_data,
  input  logic                          lane_restore,
  input  logic                          lane_host_we,
  input  logic [39:0]                   lane_host_data,
  input  logic                          drop_outgoing,
  output logic                          stream_ready,
  output logic                          slot_start,
  output logic [3:0]                    slot_phase,
  output logic [31:0]                   slot_index,
  output logic [31:0]                   sample_count,
  output logic [63:0]                   rx_sample,
  output logic [63:0]                   tx_sample,
  output logic [63:0]                   m_res_tdata,
  output logic [7:0]                    m_res_tuser,
  output logic                          m_res_tvalid,
  output logic [K-1:0]                  update_capture,
  output logic [K-1:0]                  update_run,
  output logic [31:0]                   update_error,
  output logic [K-1:0][5:0]             update_shift,
  output logic                          update_discard,
  output logic [39:0]                   lane_coef,
  output logic [39:0]                   lane_staging,
  output logic                          estimate_active,
  output logic signed [37:0]            product
);

  pimc_slot u_slot (
    .clk (clk), .rst (rst), .scan_en (scan_en), .clear_done (clear_done),
    .s_rx_tdata (s_rx_tdata), .s_rx_tvalid (s_rx_tvalid),
    .s_tx_tdata (s_tx_tdata), .s_tx_tvalid (s_tx_tvalid), .stream_ready (stream_ready),
    .slot_start (slot_start), .slot_phase (slot_phase), .slot_index (slot_index),
    .sample_count (sample_count), .rx_sample (rx_sample), .tx_sample (tx_sample),
    .res_valid (res_valid), .res_e0 (res_e0), .res_e1 (res_e1), .res_sat0 (res_sat0),
    .res_sat1 (res_sat1), .res_even (res_even), .tag_frozen (tag_frozen),
    .tag_trip (tag_trip), .m_res_tdata (m_res_tdata), .m_res_tuser (m_res_tuser),
    .m_res_tvalid (m_res_tvalid), .m_res_tready (m_res_tready)
  );

  pimc_nlms u_nlms (
    .clk (clk), .rst (rst), .scan_en (scan_en), .slot_phase (slot_phase), .slot_even (~slot_index[0]),
    .cfg_mu (cfg_mu), .power_exp (power_exp), .lane_cand (lane_cand),
    .lane_active (lane_active), .lane_upd_en (lane_upd_en), .res_valid (res_valid),
    .res_e (res_e0), .res_even (res_even), .tag_valid (tag_valid), .tag_frozen (tag_frozen[0]),
    .update_capture (update_capture), .update_run (update_run), .update_error (update_error),
    .update_shift (update_shift), .update_discard (update_discard)
  );

  pimc_lane u_lane (
    .clk (clk), .rst (rst), .scan_en (scan_en), .slot_phase (slot_phase), .bank (bank),
    .lane_cand (lane_cand[0]), .lane_active (lane_active[0]),
    .update_capture (update_capture[0]), .update_run (update_run[0]),
    .update_error (update_error), .update_shift (update_shift[0]),
    .update_discard (update_discard), .lane_swap (lane_swap), .lane_stage_we (lane_stage_we),
    .lane_stage_data (lane_stage_data), .lane_restore (lane_restore),
    .lane_host_we (lane_host_we), .lane_host_data (lane_host_data),
    .drop_outgoing (drop_outgoing), .lane_coef (lane_coef), .lane_staging (lane_staging),
    .estimate_active (estimate_active), .product (product)
  );

endmodule
""",
}


def run(command, log_path, folder=None):
    print("+ " + " ".join(command), flush=True)
    with open(log_path, "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder).returncode


def mutate(source, target, line_number, old, new):
    """Copy a source with one edit on one line, which must match exactly once."""
    with open(source) as handle:
        lines = handle.readlines()
    line = lines[line_number - 1]
    if line.count(old) != 1:
        sys.exit(f"mutant_proof: {source}:{line_number} holds '{old}' {line.count(old)} times: {line.strip()}")
    lines[line_number - 1] = line.replace(old, new)
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"  - {line.strip()}\n  + {lines[line_number - 1].strip()}")


def verdict_line(log_path):
    """The last verdict line of an eqcheck log."""
    found = ""
    if os.path.exists(log_path):
        with open(log_path, errors="replace") as handle:
            for line in handle:
                if "Verdict:" in line:
                    found = line.strip()
    return found


def prove(name, proof, folder, threads, wall):
    """Run one proof in its own folder and return eqcheck's exit status."""
    folder = os.path.realpath(os.path.join(folder, name))
    inputs = os.path.join(folder, "in")
    copy = os.path.join(folder, "rtl")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)
    os.makedirs(copy)

    libraries = [os.path.join(LIB_DIR, library) for library in CELL_LIBS]
    missing = [path for path in libraries + proof["files"] if not os.path.exists(path)]
    if missing:
        sys.exit(f"mutant_proof: missing {' '.join(missing)}")

    # Mutated copy, and the unit's wrapper beside both designs
    print(f"mutant_proof: {name}, {proof['file']}:{proof['line']} in {proof['top']}")
    mutated = []
    for path in proof["files"]:
        target = os.path.join(copy, os.path.basename(path))
        if path == proof["file"]:
            mutate(path, target, proof["line"], proof["old"], proof["new"])
        else:
            shutil.copy(path, target)
        mutated.append(target)
    reference = [os.path.realpath(path) for path in proof["files"]]
    if "wrapper" in proof:
        wrapper = os.path.join(folder, "unit", proof["top"] + ".sv")
        os.makedirs(os.path.dirname(wrapper))
        with open(wrapper, "w") as handle:
            handle.write(WRAPPERS[proof["wrapper"]])
        mutated.append(wrapper)
        reference.append(wrapper)

    # Netlist of the mutant, every register kept under its RTL name
    script = [f"set_thread_count {threads}"]
    script += [f"read_liberty {path}" for path in libraries]
    script += [
        f"read_rtl -top {proof['top']} {' '.join(mutated)}",
        "set_design_rules -same_polarity",
        "set_register_policy keep",
        "set_keep_registers",
        f"synthesize -stages {os.path.join(inputs, 'stages')}",
        f"write_netlist {os.path.join(inputs, 'net.v')}",
    ]
    with open(os.path.join(folder, "synth.tcl"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    if run(["gatesyn", os.path.join(folder, "synth.tcl")], os.path.join(folder, "synth.log")):
        sys.exit(f"mutant_proof: synthesis of {name} failed, see {folder}/synth.log")

    # Reference from the unmutated RTL
    command = ["gatesyn", "ref", "--top", proof["top"]]
    for path in libraries:
        command += ["--lib", path]
    command += ["-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.found")]
    command += reference
    if run(command, os.path.join(folder, "ref.log")):
        sys.exit(f"mutant_proof: the reference of {name} failed, see {folder}/ref.log")

    with open(os.path.join(inputs, "ref.found")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    golden_x = "dont_care" if {"x", "undriven", "full_case", "parallel_case"} & kinds else "free"

    # Job, as the layout netlist's (registers free, mode replace) unless the
    # proof needs the reset applied first
    quoted = ", ".join(f"'{path}'" for path in libraries)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{proof['top']}'",
        f"verilog_design2_top: '{proof['top']}'",
        f"liberty_files: [{quoted}]",
    ]
    lines += proof.get("job", ["mode: replace"])
    lines += [
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: ['clk']",
        "hints: ['in/stages']",
        f"threads: {threads}",
        f"budget_wall_s: {wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    status = run(["eqcheck", "--config", "job.yaml"], os.path.join(folder, "eqcheck.out"), folder)
    verdict = verdict_line(os.path.join(folder, "eqcheck.out")) or verdict_line(os.path.join(folder, "eqcheck.log"))
    print(f"mutant_proof: {name}: eqcheck exit {status} (expected {proof['expect']}), golden_x {golden_x}")
    print(f"mutant_proof: {name}: {verdict or 'no verdict line'}")
    if not verdict:
        return 5
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--folder", required=True, help="proof folders go below this one, in the build tree")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1200)
    settled = [name for name, proof in PROOFS.items() if not proof.get("open")]
    parser.add_argument("names", nargs="*", help=f"proofs to run, default: {', '.join(settled)}")
    args = parser.parse_args()

    unknown = [name for name in args.names if name not in PROOFS]
    if unknown:
        sys.exit(f"mutant_proof: no proof named {' '.join(unknown)}")

    failed = []
    for name in args.names or settled:
        status = prove(name, PROOFS[name], args.folder, args.threads, args.wall)
        if status != PROOFS[name]["expect"]:
            failed.append(f"{name} (exit {status}, expected {PROOFS[name]['expect']})")
    if failed:
        print(f"mutant_proof: FAIL {', '.join(failed)}")
        sys.exit(1)
    print("mutant_proof: PASS, every proof ended as expected")


if __name__ == "__main__":
    main()
