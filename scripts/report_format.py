import gzip
import os
import re


class Failure(Exception):
    pass


def require(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise Failure(f"missing {', '.join(missing)}")


def unparsed(path, number, line):
    return Failure(f"unparsed line {number} in {path}: {line.strip()[:100]!r}")


def read_numbers(words, path, number, line):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise unparsed(path, number, line) from None


# nominal supply and temperature, which every library of a corner must share
def library_corner(libraries):
    corners = set()
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        found = {}
        with opener(library, "rt") as text:
            for line in text:
                match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([0-9.eE+-]+)", line)
                if match:
                    found[match.group(1)] = float(match.group(2))
                if len(found) == 2:
                    break
        if len(found) != 2:
            raise Failure(f"no nominal voltage and temperature in {library}")
        corners.add((found["voltage"], found["temperature"]))
    if len(corners) != 1:
        raise Failure(f"the libraries give {len(corners)} corners: {sorted(corners)}")
    return corners.pop()


def plain(name):
    return name.replace("\\", "")


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    numeric = [all(re.fullmatch(r"[-+]?[0-9.,]+%?|", row[column]) for row in cells[1:])
               for column in range(len(header))]
    lines = []
    for index, row in enumerate(cells):
        values = [value.rjust(width) if right else value.ljust(width)
                  for value, width, right in zip(row, widths, numeric)]
        lines.append("  ".join(values).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)
