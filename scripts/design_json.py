#!/usr/bin/env python3
# ============================================================================
# design_json.py : writes designs/prx_top.json and designs/prx_part.json
# ============================================================================
"""Generator of the design descriptions read by the sign-off tool.

The RTL file lists follow the folders: the package first, then the wrappers,
the partition and the top. Run it after adding or removing an RTL file.
"""
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent


def sources(folder):
    return sorted(str(path.relative_to(ROOT)) for path in (ROOT / folder).glob("*.sv"))


library = ["rtl/lib/prx_pkg.sv"] + [name for name in sources("rtl/lib") if name != "rtl/lib/prx_pkg.sv"]
partition = library + sources("rtl/part")
top = partition + sources("rtl/top")
# The testbench alone; the four-state and scan shift benches have their own
# tops and drivers
bench_files = ["tb/prx_tb.sv"]
runs = [
    "+test=workload",
    "+test=backpressure +seed=1",
    "+test=lbt",
    "+test=core_reset",
    "+test=fabric_reset",
    "+test=ahb",
    "+test=mbist",
    "+test=mbist_fault +sram_stuck",
    "+test=drain",
    "+test=config",
    "+test=errors",
    "+test=testmode",
]
clocks = [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "tclk", "period_ns": 2.0, "target_ns": 2.0},
]
common = {
    "inc": [],
    "spec": "doc/plan.rst",
    "model": "model/prx_model.py",
    "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeram_256x64", "fakeram7_128x64", "prx_part"],
    "platform": "asap7",
    "goal": {"figure": "bench_slot_cycles", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

top_design = {
    "top": "prx_top",
    "files": top,
    "clocks": clocks,
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "ahb_hresetn", "active": "low", "sync": True}],
    "bench": {"top": "prx_tb", "files": bench_files, "inc": [], "data": ["tests/cases"],
              "seconds": 40, "plusargs": runs},
    "flow": {"config": "flow/prx_top/config.mk", "sdc": ["constraints/prx_top_func.sdc"]},
    **common,
}

part_design = {
    "top": "prx_part",
    "files": partition,
    "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
    "reset": {"port": "rst_n", "active": "low", "sync": True},
    "bench": {"top": "prx_tb", "files": [name for name in top if name not in partition] + bench_files,
              "inc": [], "data": ["tests/cases"], "instance": "dut.u_part0", "seconds": 40, "plusargs": runs},
    "flow": {"config": "flow/prx_part/config.mk", "sdc": ["constraints/prx_part_func.sdc"]},
    **common,
}
# The partition is tested where it stands, so the bench's top brings its own
# SRAMs along
part_design["macros"] = ["fakeram_256x128", "fakeram7_64x256", "fakeram_256x64", "fakeram7_128x64"]
part_design["goal"] = {"figure": "cells", "claimed": None}

for name, design in (("prx_top", top_design), ("prx_part", part_design)):
    path = ROOT / "designs" / f"{name}.json"
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {path.relative_to(ROOT)}: {len(design['files'])} RTL files")
