"""Keeps the layout flow's results as long as the content of their inputs is unchanged.

The flow redoes a stage when an input is newer than its result, which a fresh checkout makes of every file.
Each stage's stamp is a hash of its own inputs and of the stamp before it. 'check' removes the results of
the first stage whose stamp differs and of every stage after it, and touches the results before it in
order, so that the flow's own date rules keep them. 'record' writes the stamps of the stages that have
results.

usage: python3 stages.py check|record RESULTS PROJECT BUILD DESIGN
"""

import glob
import hashlib
import os
import sys

# stage, its results in the order the flow makes them, and its own inputs ({build}: the build folder,
# {design}: the design's name)
STAGES = [
    ("synth", ["1_2_yosys.v", "1_2_yosys.sdc", "1_synth.odb", "1_synth.sdc"],
     ["{results}/1_2_yosys.v", "{results}/1_2_yosys.sdc", "{build}/views/*.lef", "{build}/views/*.lib",
      "$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef", "tools/tools.mk"]),
    ("floorplan", ["2_1_floorplan.odb", "2_1_floorplan.sdc"],
     ["flow/config.mk", "flow/{design}.mk", "flow/set_rc.tcl", "flow/grid.tcl", "flow/pins.tcl", "flow/scan_swap.tcl", "flow/address_inverters.tcl",
      "flow/address_inverters_keep.tcl", "constraints/*.sdc", "constraints/*.tcl"]),
    ("macros", ["2_2_floorplan_macro.odb", "2_2_floorplan_macro.tcl"], ["flow/macros.tcl"]),
    ("taps", ["2_3_floorplan_tapcell.odb"], ["flow/tapcell.tcl"]),
    ("grid", ["2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"], ["flow/pdn.tcl"]),
    ("global_place_skip_io", ["3_1_place_gp_skip_io.odb"],
     ["flow/scan_stitch.tcl", "flow/address_inverters_place.tcl", "flow/fixed_cells.tcl",
      "flow/spare_cells.tcl", "flow/spare_plan.py"]),
    ("place", ["3_2_place_iop.odb", "3_2_place_iop.tcl", "3_3_place_gp.odb", "3_4_place_resized.odb",
               "3_5_place_dp.odb", "3_place.odb", "3_place.sdc"], []),
    ("cts", ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"],
     ["flow/clock_tree.tcl", "flow/clock_tree_plan.py", "flow/post_cts.tcl"]),
    ("global_route", ["5_1_grt.odb", "5_1_grt.sdc", "route.guide"],
     ["flow/global_route.tcl", "flow/post_global_route.tcl", "tools/clock_trunk_layers.tcl"]),
    ("route", ["5_2_route.odb", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"], ["flow/post_detail_route.tcl"]),
    ("finish", ["6_1_fill.odb", "6_1_fill.sdc", "6_1_merged.gds", "6_final.odb", "6_final.sdc", "6_final.gds",
                "6_final.def", "6_final.v", "6_final.spef"], []),
]


# the netlist and constraints that make copies in place
KEPT = {"1_2_yosys.v", "1_2_yosys.sdc"}


def expand(pattern, project, build, results, design):
    path = pattern.format(build=build, results=results, design=design).replace("$FLOW_HOME", os.environ.get("FLOW_HOME", ""))
    path = path if os.path.isabs(path) else os.path.join(project, path)
    found = sorted(glob.glob(path))
    if not found:
        sys.exit(f"stages: no input matches {pattern}")
    return found


def stamps(results, project, build, design):
    previous = ""
    for stage, _, inputs in STAGES:
        digest = hashlib.sha256(previous.encode())
        for pattern in inputs:
            for path in expand(pattern, project, build, results, design):
                digest.update(os.path.relpath(path, project).encode())
                with open(path, "rb") as handle:
                    digest.update(handle.read())
        previous = digest.hexdigest()
        yield stage, previous


def main():
    if len(sys.argv) != 6 or sys.argv[1] not in ("check", "record"):
        sys.exit(__doc__)
    action, results, project, build, design = sys.argv[1:]
    folder = os.path.join(results, "stamps")
    os.makedirs(folder, exist_ok=True)
    results_of = {stage: files for stage, files, _ in STAGES}
    stale = False
    for stage, stamp in stamps(results, project, build, design):
        paths = [os.path.join(results, name) for name in results_of[stage]]
        stamp_file = os.path.join(folder, stage)
        if action == "record":
            if all(os.path.exists(path) for path in paths):
                with open(stamp_file, "w") as handle:
                    handle.write(stamp + "\n")
            continue
        if not stale:
            kept = open(stamp_file).read().strip() if os.path.exists(stamp_file) else ""
            stale = kept != stamp or not all(os.path.exists(path) for path in paths)
            if stale:
                print(f"stages: {stage} and the stages after it are made again")
        for path in paths:
            if not os.path.exists(path):
                continue
            if not stale:
                os.utime(path)
            elif os.path.basename(path) not in KEPT:
                os.remove(path)


if __name__ == "__main__":
    main()
