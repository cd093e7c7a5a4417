import glob
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def case(name):
    return os.path.join(CASES, name)


def run_check(command, environment=None, timeout=600):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                            env=dict(os.environ, **(environment or {})))
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    verdict = lines[-1] if lines else ""
    return result.returncode, verdict, result.stdout


def python_check(script, *arguments):
    return run_check([sys.executable, os.path.join(ROOT, "scripts", script)] + list(arguments))


# SLVT SHARE
def test_slvt_within_limit():
    status, verdict, _ = python_check("check_slvt.py", case("own_slvt_good.v"))
    assert status == 0 and verdict.startswith("SLVT PASS: 2 of 10")


def test_slvt_over_limit_fails():
    status, verdict, _ = python_check("check_slvt.py", case("own_slvt_bad.v"))
    assert status == 1 and verdict.startswith("SLVT FAIL: 3 of 10")


# RESERVED M7 TRACKS
def test_reserved_tracks_clear():
    status, verdict, _ = python_check("check_reserved_tracks.py", "--def", case("own_tracks_good.def"))
    assert status == 0 and verdict.startswith("RESERVED TRACKS PASS")


def test_reserved_tracks_occupied_fails():
    status, verdict, output = python_check("check_reserved_tracks.py", "--def", case("own_tracks_bad.def"))
    assert status == 1 and verdict.startswith("RESERVED TRACKS FAIL: 5 shapes")
    for kind in ("signal", "pin", "power", "fill"):
        assert f"  {kind}: " in output


# LEF ABSTRACT
def lef_check(name):
    return python_check("check_lef.py", case(name), "--macro", "own_pins", "--config", case("own_lef_config.mk"),
                        "--pin-order", case("own_pins.pin_order.csv"))


def test_lef_reserved_tracks_open():
    status, verdict, _ = lef_check("own_lef_good.lef")
    assert status == 0 and verdict.startswith("LEF PASS: 10 reserved M7 tracks open")


def test_lef_closed_track_and_misplaced_pins_fail():
    status, verdict, output = lef_check("own_lef_bad.lef")
    assert status == 1 and verdict == "LEF FAIL: 8 faults"
    for fault in ("M3 is not obstructed over the whole block",
                  "M9 is obstructed (1 rectangles)",
                  "reaches into the clearance of the reserved track at x = 0.400 um",
                  "M7 is open outside the reserved tracks (1 gaps, the first from x = 1.024 to 1.120 um)",
                  "pin cfg_req of the pin-order file is not in the abstract",
                  "pin clk does not touch the south edge alone",
                  "pin req0_ready is on M5, the pin-order file gives M4",
                  "supply pin VSS is on M8, not M9 alone"):
        assert fault in output


# VIEW READ-BACK
def read_back(view, view_file, **settings):
    return run_check(["openroad", "-exit", "-no_init", "-no_splash", os.path.join(ROOT, "scripts", "read_back_views.tcl")],
                     dict({"VIEW": view, "VIEW_FILE": case(view_file), "VIEWS_DIR": CASES, "DESIGN": "own_pins",
                           "PLATFORM_DIR": os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"),
                           "M7_TRACK_PITCH": "0.064", "M7_TRACK_OFFSET": "0.016", "M7_RESERVE_EVERY": "3"}, **settings))


def test_read_back_lef_with_open_tracks():
    status, verdict, output = read_back("lef", "own_lef_good.lef")
    assert status == 0 and verdict == "READ BACK PASS: lef"
    assert "0 of 10 reserved M7 tracks under an obstruction" in output


def test_read_back_lef_with_closed_tracks_fails():
    status, verdict, _ = read_back("lef", "own_read_back_closed.lef")
    assert status == 1 and verdict == "READ BACK FAIL: lef: 10 reserved M7 tracks lie under an obstruction of the abstract"


def test_read_back_pins_as_ordered():
    status, verdict, _ = read_back("pins", "own_read_back_good.pins.csv")
    assert status == 0 and verdict == "READ BACK PASS: pins"


def test_read_back_misplaced_pins_fail():
    status, _, output = read_back("pins", "own_read_back_bad.pins.csv")
    assert status == 1
    for fault in ("req0_ready is placed on west M6, the pin-order file gives west M4",
                  "mc0_valid is placed on south M5, the pin-order file gives north M5",
                  "clk is not placed",
                  "spare_in is placed but not in the pin-order file"):
        assert fault in output


def test_read_back_missing_view_fails():
    status, verdict, _ = read_back("liberty_slow", "missing.lib")
    assert status == 1 and verdict.startswith("READ BACK FAIL: liberty_slow: no ")


# PIN ORDER IN THE FLOORPLAN
def pin_order_check(name):
    return python_check("check_floorplan.py", "--config", os.path.join(ROOT, "flow", "config.mk"),
                        "--def", case(name), "--only", "pins", "--pin-order", case("own_pins.pin_order.csv"))


def test_floorplan_pins_in_order():
    status, verdict, _ = pin_order_check("own_pins_good.def")
    assert status == 0 and verdict.endswith(" 0 failed")


def test_floorplan_pins_out_of_order_fail():
    status, verdict, output = pin_order_check("own_pins_bad.def")
    assert status == 1 and verdict.endswith(" 9 failed")
    for fault in ("pin req0_ready is not south of req0_valid in group port0",
                  "pin ack0_valid is on M4, the pin-order file gives M5",
                  "pin mc0_valid is on the south edge, the pin-order file gives north",
                  "pin clk at 1.000 um lies outside the span of group core_clocks",
                  "pin cfg_req of the pin-order file is not placed",
                  "pin spare_in is not in the pin-order file"):
        assert "FAIL " + fault in output


# SCAN SHIFT
@pytest.mark.parametrize("simulator", ["icarus", "verilator"])
def test_scan_shift_good_chains(tmp_path, simulator):
    status, verdict, _ = python_check(
        "scan_shift_sim.py", case("own_scan_good.v"), "--chains", case("own_scan.chains"), "--top", "own_scan",
        "--expect-chains", "2", "--simulator", simulator, "--threads", "2", "--work", str(tmp_path))
    assert status == 0 and verdict.startswith("SCAN SHIFT PASS")


def test_scan_shift_broken_chain_fails(tmp_path):
    status, verdict, output = python_check(
        "scan_shift_sim.py", case("own_scan_broken.v"), "--chains", case("own_scan.chains"), "--top", "own_scan",
        "--expect-chains", "2", "--simulator", "icarus", "--work", str(tmp_path))
    assert status == 1 and verdict.startswith("SCAN SHIFT FAIL: 1 of 2")
    assert "expected 3 clocks inverted, shows it after 2 clocks" in output


def test_scan_shift_wrong_chain_count_fails(tmp_path):
    status, verdict, _ = python_check(
        "scan_shift_sim.py", case("own_scan_good.v"), "--chains", case("own_scan.chains"), "--top", "own_scan",
        "--work", str(tmp_path))
    assert status == 1 and "expected 16" in verdict


# RESET X SIMULATION
def test_reset_xsim_good(tmp_path):
    status, verdict, _ = python_check("reset_xsim.py", "--netlist", case("own_reset_good.v"), "--top", "own_reset",
                                      "--work", str(tmp_path))
    assert status == 0 and verdict.startswith("RESET XSIM PASS")


def test_reset_xsim_unreset_output_fails(tmp_path):
    status, verdict, output = python_check("reset_xsim.py", "--netlist", case("own_reset_bad.v"), "--top",
                                           "own_reset", "--work", str(tmp_path))
    assert status == 1 and verdict.startswith("RESET XSIM FAIL: 1 control outputs") and "cfg_ack" in verdict
    assert "both resets released: cfg_ack is x" in output


# RESET FANOUT
def reset_fanout(tmp_path, *arguments):
    return python_check("check_reset_fanout.py", *arguments, "--work", str(tmp_path))


def reset_fanout_case(tmp_path, name, *arguments):
    sources = [os.path.join(ROOT, "rtl", "dir_reset_sync.sv"), os.path.join(ROOT, "rtl", "dir_clock_gate.sv"),
               case(name)]
    return reset_fanout(tmp_path, *[word for path in sources for word in ("--rtl", path)], "--top", "own_reset_fanout",
                        *arguments)


def test_reset_fanout_rtl(tmp_path):
    models = sorted(glob.glob(os.path.join(ROOT, "models", "fakeram_*.v")) +
                    glob.glob(os.path.join(ROOT, "models", "fakeregfile_*.v")))
    status, verdict, output = reset_fanout(tmp_path, "--rtl", os.path.join(ROOT, "rtl", "files.f"),
                                           *[word for model in models for word in ("--model", model)])
    assert status == 0 and verdict.startswith("RESET FANOUT PASS: the asynchronous outputs of 3 synchronizers")
    assert "u_handshake_reset_sync.outputs_enable: outputs reached 0 (none), own flop inputs 1," in output


def test_reset_fanout_good_case(tmp_path):
    status, verdict, output = reset_fanout_case(tmp_path, "own_reset_fanout_good.sv", "--source", "u_core_reset_sync")
    assert status == 0 and verdict.startswith("RESET FANOUT PASS: the asynchronous outputs of 2 synchronizers")
    assert "u_spare_reset_sync.outputs_enable: outputs reached 0 (none), own flop inputs 1," in output


# The accept takes req0_ready, so the count, the entry gate and a latch see the asynchronous output.
def test_reset_fanout_bad_case_fails(tmp_path):
    status, verdict, output = reset_fanout_case(tmp_path, "own_reset_fanout_bad.sv", "--source", "u_core_reset_sync")
    assert status == 1 and verdict.startswith("RESET FANOUT FAIL: 4 sequential inputs or other outputs")
    for fault in ("count ($dff D), through outputs_enable, req0_ready, accept",
                  "u_entry_gate.u_cell (ICGx1_ASAP7_75t_R ENA), through outputs_enable, req0_ready, accept",
                  "sampled ($dlatch D), through outputs_enable, req0_ready, accept",
                  "output busy is not a handshake output"):
        assert "VIOLATION u_core_reset_sync.outputs_enable: " + fault in output


def test_reset_fanout_missing_synchronizer_fails(tmp_path):
    status, verdict, _ = reset_fanout_case(tmp_path, "own_reset_fanout_good.sv")
    assert status == 1 and verdict == ("RESET FANOUT FAIL: cannot check: no dir_reset_sync instance "
                                       "u_register_reset_sync, u_handshake_reset_sync in own_reset_fanout")


def test_reset_fanout_unknown_cell_fails(tmp_path):
    status, verdict, _ = reset_fanout_case(tmp_path, "own_reset_fanout_unknown.sv", "--source", "u_core_reset_sync")
    assert status == 1 and verdict == ("RESET FANOUT FAIL: cannot check: cannot classify cell u_cell of type "
                                       "own_unknown_cell")


# CLOCK TREE
def clock_tree(limits, design="own_clock_skewed.def", constraints="own_clock.sdc", **settings):
    return run_check(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2",
                      os.path.join(ROOT, "scripts", "check_clock_tree.tcl")],
                     dict({"DEF_FILE": case(design), "SDC_FILES": case(constraints),
                           "MODE": "func", "MAX_UTIL_PCT": "60", "CLOCK_LIMITS": limits,
                           "THRESHOLD_TYPES": "RVT"}, **settings))


def clock_rows(output):
    rows = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 15 and fields[1] == "func":
            rows[fields[2]] = fields
    return rows


def test_clock_tree_within_limits():
    status, verdict, _ = clock_tree("clk=200:400")
    assert status == 0 and verdict.startswith("CLOCK TREE PASS")


# One clock wire routed, every other net bare: the design counts as routed, and extraction leaves
# loaded drivers without parasitics, which the check must not read as wires of no delay.
def test_clock_tree_routed_without_parasitics_fails():
    status, verdict, _ = clock_tree("clk=200:400", "own_clock_routed_partial.def")
    assert status == 1 and "cannot check: 9 loaded drivers without parasitics after extraction at SS" in verdict


def test_clock_tree_skew_over_limit_fails():
    status, verdict, _ = clock_tree("clk=20:400")
    assert status == 1 and verdict.startswith("CLOCK TREE FAIL") and "clk skew" in verdict


def test_clock_tree_without_limit_fails():
    status, verdict, _ = clock_tree("other_clock=200:400")
    assert status == 1 and "no skew and insertion limit given for clock clk" in verdict


# The gate's clock pin sits at the root, about 280 ps ahead of the four sinks behind it at SS.
def test_clock_tree_gate_pin_left_out():
    status, verdict, output = clock_tree("clk=20:400", "own_clock_gated.def", "own_clock_gated.sdc")
    assert status == 0 and verdict.startswith("CLOCK TREE PASS")
    rows = clock_rows(output)
    assert set(rows) == {"SS", "FF"}
    for row in rows.values():
        assert row[3:7] == ["4", "2", "0", "1"]
        assert float(row[7]) > 100 and float(row[9]) < 20


def test_clock_tree_gated_skew_over_limit_fails():
    status, verdict, _ = clock_tree("clk=2:400", "own_clock_gated.def", "own_clock_gated.sdc")
    assert status == 1 and "clk skew" in verdict and "at SS over 2 ps" in verdict


def test_clock_tree_sinks_without_rising_edge_fail():
    status, verdict, _ = clock_tree("clk=20:400", "own_clock_gated.def", "own_clock_gated_shift.sdc")
    assert status == 1 and "4 of 4 clk sinks see no rising clock edge at SS" in verdict


# A memory macro's clock pins (wclk, rclk) at the root, about 63 ps at SS ahead of two flops behind
# four buffers; and the same with the flops at the root and the macro behind the buffers.
def test_clock_tree_macro_counts_in_skew_without_lead():
    status, verdict, output = clock_tree("clk=20:400", "own_clock_macro_early.def", MAX_UTIL_PCT="1000")
    assert status == 1 and "clk skew" in verdict and "macro clock pins" not in verdict
    assert float(clock_rows(output)["SS"][9]) > 50


def test_clock_tree_macro_within_lead():
    status, verdict, output = clock_tree("clk=20:400:100", "own_clock_macro_early.def", MAX_UTIL_PCT="1000")
    assert status == 0 and verdict.startswith("CLOCK TREE PASS")
    row = clock_rows(output)["SS"]
    assert float(row[9]) < 1 and float(row[12]) < float(row[7]) - 50 and row[14] == "100"


def test_clock_tree_macro_lead_over_limit_fails():
    status, verdict, _ = clock_tree("clk=20:400:10", "own_clock_macro_early.def", MAX_UTIL_PCT="1000")
    assert status == 1 and "more than 10 ps before the earliest register" in verdict


def test_clock_tree_macro_after_registers_fails():
    status, verdict, _ = clock_tree("clk=200:400:200", "own_clock_macro_late.def", MAX_UTIL_PCT="1000")
    assert status == 1 and "after the latest register" in verdict


def test_clock_tree_corner_without_liberty_fails():
    status, verdict, _ = clock_tree("clk=200:400", CORNERS="SS XX")
    assert status == 1 and verdict == "CLOCK TREE FAIL: corner XX: cannot check: no Liberty for corner XX"


# COLLECTOR OCCUPANCY
# One build, two runs: the directed occupancy run is measured in full, and the peak run, which has
# no invalidating request, leaves the monitor without a window.
def test_occupancy_monitor(tmp_path):
    status, verdict, output = run_check(["make", "--no-print-directory", "occupancy", "OCCUPANCY_BUILD=" + str(tmp_path),
                                         "OCCUPANCY_RUNS=occupancy peak", "OCCUPANCY_JOBS=2"], timeout=900)
    assert status != 0 and verdict == "OCCUPANCY RUNS FAIL: peak"
    assert "OCCUPANCY PASS: every held cycle of 18 collectors attributed" in output
    assert "OCCUPANCY FAIL: the window of 3000 cycles after 1500 was not reached" in output


# ECO ACROSS MODES
# The case reads constraints/own_eco_modes.MODE.sdc from its working folder, as the flow reads its own.
def eco_modes(tmp_path, variant):
    (tmp_path / "constraints").mkdir()
    for mode in ("func", "shift"):
        shutil.copy(case(f"own_eco_modes.{mode}.sdc"), tmp_path / "constraints")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
                             os.path.join(ROOT, "tests", "eco_modes_case.tcl")],
                            cwd=tmp_path, capture_output=True, text=True, timeout=600,
                            env=dict(os.environ, REPO=ROOT, ECO_CASE=variant))
    return result.returncode, result.stdout + result.stderr


def test_eco_modes_undo_harmful_swaps(tmp_path):
    status, output = eco_modes(tmp_path, "normal")
    assert status == 0, output
    assert "ECO undone in func setup: u_launch SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L" in output
    assert "ECO replaced in shift hold: u_hold BUFx2_ASAP7_75t_SL to BUFx2_ASAP7_75t_L" in output
    assert "ECO undone in shift hold: u_hold BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R" in output
    assert "ECO case masters: SDFHx1_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL" in output
    final = [line.split() for line in output.splitlines() if line.startswith("ECO final ")]
    assert sorted((fields[2], fields[3], fields[4]) for fields in final) == sorted(
        (mode, check, corner) for mode in ("func", "shift") for check in ("setup", "hold")
        for corner in ("slow", "fast"))
    assert all(float(fields[5]) >= 0 for fields in final)


def test_eco_modes_harm_left_after_last_round_fails(tmp_path):
    status, output = eco_modes(tmp_path, "one_round")
    assert status != 0 and "ECO: swaps still harm a mode after 1 rounds" in output
    assert "ECO final" not in output


def test_eco_modes_without_parasitics_fails(tmp_path):
    status, output = eco_modes(tmp_path, "missing_spef")
    assert status != 0 and "cannot read file missing.spef" in output


# CHECKS THAT CANNOT RUN
@pytest.mark.parametrize("script, arguments, prefix", [
    ("check_slvt.py", ["missing.v"], "SLVT FAIL"),
    ("check_reserved_tracks.py", ["--def", "missing.def"], "RESERVED TRACKS FAIL"),
    ("check_lef.py", ["missing.lef"], "LEF FAIL"),
    ("scan_shift_sim.py", ["missing.v", "--chains", "missing.chains"], "SCAN SHIFT FAIL"),
    ("reset_xsim.py", ["--netlist", "missing.v"], "RESET XSIM FAIL"),
    ("check_reset_fanout.py", ["--rtl", "missing.f"], "RESET FANOUT FAIL"),
])
def test_missing_input_fails(tmp_path, script, arguments, prefix):
    working = script in ("scan_shift_sim.py", "reset_xsim.py", "check_reset_fanout.py")
    status, verdict, _ = python_check(script, *arguments, *(["--work", str(tmp_path)] if working else []))
    assert status == 1 and verdict.startswith(prefix + ": cannot")
