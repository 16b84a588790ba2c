from pathlib import Path

from openroad import Design, Tech

TECH_LEF = "asap7_tech_1x_201209.lef"


# The caller keeps all three, because the database goes with the technology object.
def read_layout(platform, def_file):
    lef = Path(platform) / "lef"
    if not (lef / TECH_LEF).is_file():
        raise FileNotFoundError(f"no technology LEF in {lef}")
    if not Path(def_file).is_file():
        raise FileNotFoundError(f"no DEF {def_file}")
    tech = Tech()
    tech.readLef(str(lef / TECH_LEF))
    for cells in sorted(lef.glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(lef.glob("fakeram*.lef")):
        tech.readLef(str(cells))
    design = Design(tech)
    design.readDef(str(def_file))
    block = design.getBlock()
    if block is None:
        raise RuntimeError(f"{def_file} gave no design")
    return tech, design, block
