# ------------------------------------------------------------------------------
# stream.py : final GDS from the final DEF and the kit's cell and SRAM layouts
# ------------------------------------------------------------------------------
# Runs the flow installation's DEF-to-stream merge in KLayout batch mode, with
# the technology's LEF files named for it, since its technology file lists
# none.
import os
import subprocess
import sys

flow = os.environ.get("FLOW_DIR", "build/flow")
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.environ["PLATFORM_DIR"]
sram = os.environ["SRAM_DIR"]
macros = os.environ["SRAM_MACROS"].split()

lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
lefs += [f"{sram}/lef/{m}.lef" for m in macros]
gds = [f"{platform}/gds/sg13g2_stdcell.gds"] + [f"{sram}/gds/{m}.gds" for m in macros]

# A copy of the technology file with the LEF files filled in, kept in the
# build folder
with open(f"{platform}/sg13g2.lyt") as source:
    tech = source.read()
tech = tech.replace("<lef-files></lef-files>",
                    "".join(f"<lef-files>{os.path.abspath(p)}</lef-files>" for p in lefs))
tech = tech.replace("<map-file>sg13g2.map</map-file>", f"<map-file>{platform}/sg13g2.map</map-file>")
tech_file = os.path.abspath(f"{flow}/sg13g2_stream.lyt")
with open(tech_file, "w") as out:
    out.write(tech)

command = ["klayout", "-zz",
           "-rd", "design_name=prattle_sbd",
           "-rd", f"in_def={os.path.abspath(flow)}/final.def",
           "-rd", "in_files=" + " ".join(gds),
           "-rd", "seal_file=",
           "-rd", f"out_file={os.path.abspath(flow)}/final.gds",
           "-rd", f"tech_file={tech_file}",
           "-rd", "layer_map=",
           "-r", f"{flow_home}/util/def2stream.py"]
# The SRAM LEFs name bit-cell views that have no layout of their own
environment = dict(os.environ)
environment["GDS_ALLOW_EMPTY"] = (r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|"
                                  r"LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
print(" ".join(command))
result = subprocess.run(command, env=environment)
if result.returncode != 0 or not os.path.exists(f"{flow}/final.gds"):
    sys.exit(f"stream: klayout ended with {result.returncode}")
