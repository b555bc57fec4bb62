# ------------------------------------------------------------------
# cell_models.py : ASAP7 cell models for every threshold flavor
# ------------------------------------------------------------------

import glob
import os
import re

FLAVORS = ("R", "L", "SL")
CLOCK_TO_OUTPUT_NS = 0.010


def model_sources(flow_home):
    sources = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v")))
    if len(sources) < 5:
        raise FileNotFoundError(f"ASAP7 cell models missing under {flow_home}/platforms/asap7/verilog/stdcell")
    return sources


def write_models(flow_home, path):
    """One file with each primitive once and each cell in R, L and SL.

    The kit models only the RVT flavor, and the other flavors have the same
    function. Flop and latch outputs get a small delay, because the clock
    tree is zero-delay in this simulation and a flop behind more buffers
    would otherwise sample its neighbour's new value.
    """
    primitives = {}
    modules = []
    for source in model_sources(flow_home):
        text = re.sub(r"`(timescale|celldefine|endcelldefine)[^\n]*", "", open(source).read())
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, flags=re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\b.*?\bendmodule\b", text, flags=re.S):
            body = match.group(0)
            if not match.group(1).startswith("ICG"):
                body = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", rf"buf #({CLOCK_TO_OUTPUT_NS}) (\1,", body)
            modules.append(body)

    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for body in primitives.values():
            out.write(body + "\n\n")
        for flavor in FLAVORS:
            for body in modules:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", body, count=1) + "\n\n")
    return path


def flavored(directions):
    """Pin directions read from the RVT models, repeated for each flavor."""
    result = dict(directions)
    for name, pins in directions.items():
        if name.endswith("_ASAP7_75t_R"):
            for flavor in FLAVORS:
                result[name[:-1] + flavor] = pins
    return result
