import argparse
import glob
import os
import re

BLOCK = re.compile(r"(?:`timescale[^\n]*\n)?(?:`celldefine\s*\n)?(module|primitive)\s+(\w+).*?(?:endmodule|endprimitive)"
                   r"(?:\s*`endcelldefine)?", re.S)


def sequential_delay(block):
    """Flop and latch outputs change 10 ps after the clock.

    With zero delays, a flop behind more buffers or gates of the clock tree than the flop that
    feeds it would take the new data in the same edge, so each output gets a small delay.
    """
    if "altos_dff" not in block and "altos_latch" not in block:
        return block
    if re.search(r"\bGCLK\b", block):
        return block
    return re.sub(r"\bbuf \((QN?),", r"buf #(0.01) (\1,", block)


def write(kit, output):
    # The kit ships RVT models only, and the table primitives are repeated in every file.
    # dff.v is left out, since its flops start at 0 rather than X.
    files = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*.v")))
    files.append(os.path.join(kit, "empty.v"))
    primitives = {}
    modules = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, name, block = match.group(1), match.group(2), match.group(0)
            if kind == "primitive":
                primitives.setdefault(name, block)
            elif name.endswith("_ASAP7_75t_R"):
                modules.setdefault(name, sequential_delay(block))
    if not modules:
        raise FileNotFoundError(f"no cell models in {kit}")

    with open(output, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for block in primitives.values():
            out.write(block + "\n\n")
        for name, block in modules.items():
            base = name[:-len("_R")]
            for flavour in ("R", "L", "SL"):
                out.write(block.replace(name, f"{base}_{flavour}") + "\n\n")
    return len(modules)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    print(f"{write(arguments.kit, arguments.output)} cells in three flavours")
