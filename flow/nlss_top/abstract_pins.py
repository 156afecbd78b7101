import re
import sys


def rect_of(line):
    return [float(value) for value in line.split()[1:5]]


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().split("\n")

    # signal pins by layer, and the line of each pin's last rectangle, after which its own metal is added
    pins = []
    pin = None
    layer = None
    section = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = {"name": words[1], "signal": True}
            section = "pin"
        elif words[0] == "USE" and section == "pin" and words[1] in ("POWER", "GROUND"):
            pin["signal"] = False
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section == "pin" and pin["signal"]:
            pins.append((pin["name"], layer, rect_of(line), number))
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin["name"]:
            section = None

    # an obstruction that overlaps exactly one signal pin on its layer, along that pin's track, is the
    # pin's own wire into the partition: it goes into the pin, so that a wire of the top that ends on the
    # pin meets metal of its own net there
    moved = {}
    kept = []
    layer = None
    in_obs = False
    for number, line in enumerate(lines):
        words = line.split()
        if words and words[0] == "OBS":
            in_obs = True
        if in_obs and words and words[0] == "LAYER":
            layer = words[1]
        if in_obs and words and words[0] == "RECT":
            x0, y0, x1, y1 = rect_of(line)
            owners = [
                (name, rect, at) for name, pin_layer, rect, at in pins
                if pin_layer == layer and x0 < rect[2] and rect[0] < x1 and y0 < rect[3] and rect[1] < y1
            ]
            if len(owners) == 1:
                name, rect, at = owners[0]
                along_y = abs(x0 - rect[0]) < 1e-6 and abs(x1 - rect[2]) < 1e-6
                along_x = abs(y0 - rect[1]) < 1e-6 and abs(y1 - rect[3]) < 1e-6
                if along_y or along_x:
                    moved.setdefault(at, []).append(line)
                    continue
        if in_obs and words and words[0] == "END":
            in_obs = False
        kept.append((number, line))

    output = []
    for number, line in kept:
        output.append(line)
        output.extend(moved.get(number, []))
    # a layer statement left with no rectangle under it in the obstructions is dropped
    text = re.sub(r"\n *LAYER \S+ ;(?=\n *(LAYER|END))", "", "\n".join(output))
    open(target, "w").write(text)
    print(f"abstract: {sum(len(rects) for rects in moved.values())} wires of {len(moved)} pin shapes taken into the pins")


if __name__ == "__main__":
    main()
