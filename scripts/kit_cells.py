import re
from pathlib import Path

FLAVOURS = ("R", "L", "SL")


def read_models(model_dir):
    """Primitives and modules of the kit's behavioural models, each primitive once."""
    primitives, modules = {}, {}
    for path in sorted(Path(model_dir).glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
    if not modules:
        raise SystemExit(f"kit_cells: no cell models in {model_dir}")
    return primitives, modules


def write_models(model_dir, output):
    """The models come in one threshold flavour only, so each module is written once per flavour."""
    primitives, modules = read_models(model_dir)
    lines = ["`timescale 1ns/10ps", "`celldefine", *primitives.values()]
    for name, body in modules.items():
        for flavour in FLAVOURS:
            renamed = name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            lines.append(body.replace(name, renamed, 1))
    lines.append("`endcelldefine")
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text("\n".join(lines) + "\n")


def pin_directions(model_file):
    """Cell name to {pin: direction}, read back from a written model file."""
    cells = {}
    text = Path(model_file).read_text()
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        pins = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\s+([^;]+);", match.group(3), re.M):
            for pin in declaration.group(2).split(","):
                pins[pin.strip().split()[-1]] = declaration.group(1)
        cells[match.group(1)] = pins
    return cells

