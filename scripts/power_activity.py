#!/usr/bin/python3
import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path):
    with open(path) as saif:
        text = "".join(line for line in saif if not line.lstrip().startswith("//"))
    tokens = TOKEN.findall(text)
    header = {}
    nets = {}
    scope = []
    kinds = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == ")":
            kind = kinds.pop()
            if kind == "INSTANCE":
                scope.pop()
            position += 1
            continue
        if token != "(":
            raise ValueError(f"{path}: unexpected {token}")
        keyword = tokens[position + 1]
        if keyword == "INSTANCE":
            scope.append(unescape(tokens[position + 2]))
            kinds.append("INSTANCE")
            position += 3
        elif kinds and kinds[-1] == "NET":
            # (name (T0 n) (T1 n) ... (TC n))
            name = unescape(keyword)
            states = {}
            position += 2
            while tokens[position] == "(":
                states[tokens[position + 1]] = int(tokens[position + 2])
                position += 4
            if tokens[position] != ")":
                raise ValueError(f"{path}: bad net {name}")
            position += 1
            nets["/".join(scope + [name])] = states
        elif keyword in ("SAIFILE", "NET"):
            kinds.append(keyword)
            position += 2
        else:
            end = tokens.index(")", position)
            header[keyword] = [unescape(value.strip('"')) for value in tokens[position + 2:end]]
            position = end + 1
    return header, nets


def timescale(header):
    match = re.fullmatch(r"(\d+)\s*(\w+)", " ".join(header["TIMESCALE"]))
    return int(match.group(1)) * UNITS[match.group(2)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--window", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start_header, start = read_saif(arguments.start)
    window_header, window = read_saif(arguments.window)
    unit = timescale(window_header)
    if timescale(start_header) != unit:
        print(f"FAIL activity: time units differ between {arguments.start} and {arguments.window}")
        return 1

    # Both files count from time zero, so the window is their difference.
    duration = int(window_header["DURATION"][0]) - int(start_header["DURATION"][0])
    prefix = arguments.scope.rstrip("/") + "/"
    rows = []
    for path, states in window.items():
        if not path.startswith(prefix):
            continue
        before = start.get(path)
        if before is None:
            print(f"FAIL activity: {path} is missing from {arguments.start}")
            return 1
        toggles = states.get("TC", 0) - before.get("TC", 0)
        high = states.get("T1", 0) - before.get("T1", 0)
        unknown = states.get("TX", 0) - before.get("TX", 0) + states.get("TZ", 0) - before.get("TZ", 0)
        rows.append((path[len(prefix):], toggles, high, unknown))
    if duration <= 0 or not rows:
        print(f"FAIL activity: empty window in {arguments.window} below {arguments.scope}")
        return 1

    with open(arguments.out, "w") as table:
        table.write(f"# duration {duration} unit_s {unit:g} from {start_header['DURATION'][0]} "
                    f"to {window_header['DURATION'][0]}\n")
        table.write("# path toggles high unknown\n")
        for path, toggles, high, unknown in rows:
            table.write(f"{path} {toggles} {high} {unknown}\n")
    print(f"activity: {len(rows)} signals below {arguments.scope}, window {duration * unit * 1e9:.3f} ns, "
          f"{arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
