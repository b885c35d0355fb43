"""Supply pins of a LEF abstract"""

import sys


def read_pins(path):
    pins = {}
    name = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN" and name is None:
                name, layer = words[1], None
                pins[name] = {"use": None, "shapes": {}}
            elif name is None:
                continue
            elif words[:2] == ["END", name]:
                name = None
            elif words[0] == "USE":
                pins[name]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                pins[name]["shapes"][layer] = pins[name]["shapes"].get(layer, 0) + 1
    return pins


def main():
    path, layer = sys.argv[1], sys.argv[2]
    pins = read_pins(path)
    faults = 0
    for use in ("POWER", "GROUND"):
        supplies = [name for name, pin in pins.items() if pin["use"] == use]
        if not supplies:
            faults += 1
            print(f"handoff lef: {path} has no {use.lower()} pin")
        for name in supplies:
            shapes = pins[name]["shapes"]
            print(f"handoff lef: {name} ({use.lower()}) has "
                  + ", ".join(f"{count} shapes on {where}" for where, count in sorted(shapes.items())))
            if layer not in shapes:
                faults += 1
                print(f"handoff lef: {name} has no shape on {layer}")
    signals = sum(1 for pin in pins.values() if pin["use"] == "SIGNAL")
    print(f"handoff lef: {path} has {signals} signal pins")
    if faults:
        print(f"handoff lef: FAIL, {faults} faults")
        sys.exit(1)


if __name__ == "__main__":
    main()
