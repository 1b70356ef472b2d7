import re
import sys

REMOVED_LAYERS = {"M8", "M9", "V7", "V8"}
BLOCK_START = re.compile(r"^(LAYER|VIA|VIARULE|PROPERTYDEFINITIONS|UNITS)\b\s*(\S*)")
TOKEN = re.compile(r"\b(M8|M9|V7|V8)\b")


def blocks(lines):
    index = 0
    while index < len(lines):
        match = BLOCK_START.match(lines[index])
        if not match or lines[index].lstrip().startswith("#"):
            yield None, [lines[index]]
            index += 1
            continue
        name = match.group(2) or match.group(1)
        end = re.compile(r"^\s*END\s+" + re.escape(name) + r"\b")
        start = index
        index += 1
        while index < len(lines) and not end.match(lines[index]):
            index += 1
        yield name, lines[start:index + 1]
        index += 1


def main(source, target):
    with open(source) as handle:
        lines = handle.readlines()

    # Layers above M9 (V9 and Pad in the kit) are reached only through M9, so they go with it.
    # Kept, V9 would sit on M7 with no via, and the router's track assignment stops on it (run r08).
    above = []
    seen_top = False
    for name, body in blocks(lines):
        if name is not None and body[0].startswith("LAYER"):
            if seen_top:
                above.append(name)
            if name == "M9":
                seen_top = True
    above_token = re.compile(r"\b(" + "|".join(map(re.escape, above)) + r")\b") if above else None

    kept = []
    removed = []
    for name, body in blocks(lines):
        text = "".join(body)
        named_above = above_token is not None and above_token.search(text)
        if name is not None and (name in REMOVED_LAYERS or name in above or TOKEN.search(text) or named_above):
            removed.append(name)
            continue
        kept.append(text)
    result = "".join(kept)

    # CHECKS
    left = sorted(set(TOKEN.findall(result)))
    if left:
        sys.exit(f"seven_layer: {', '.join(left)} still named in {target}")
    for layer in REMOVED_LAYERS:
        if layer not in removed:
            sys.exit(f"seven_layer: layer {layer} not found in {source}")
    routing = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE ROUTING", result, re.MULTILINE)
    if routing != [f"M{number}" for number in range(1, 8)]:
        sys.exit(f"seven_layer: routing layers are {routing}")

    with open(target, "w") as handle:
        handle.write(result)
    print(f"seven_layer: removed {' '.join(removed)}")
    print(f"seven_layer: routing layers {' '.join(routing)}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
