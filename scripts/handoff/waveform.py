#!/usr/bin/env python3
import argparse
import sys


def read_vcd(path):
    codes = {}
    changes = {}
    scope = []
    time = 0
    with open(path) as handle:
        tokens = iter(handle.read().split())
    for token in tokens:
        if token == "$scope":
            next(tokens)
            scope.append(next(tokens))
        elif token == "$upscope":
            scope.pop()
        elif token == "$var":
            kind, width, code, name = next(tokens), int(next(tokens)), next(tokens), next(tokens)
            while next(tokens) != "$end":
                pass
            codes.setdefault(code, []).append((name, width))
            changes.setdefault(code, [])
        elif token.startswith("$"):
            if token not in ("$end", "$dumpvars", "$dumpall", "$dumpon", "$dumpoff"):
                while next(tokens) != "$end":
                    pass
        elif token.startswith("#"):
            time = int(token[1:])
        elif token[0] in "01xzXZ" and token[1:] in codes:
            changes[token[1:]].append((time, token[0].lower()))
        elif token[0] in "bB":
            code = next(tokens)
            changes[code].append((time, token[1:].lower()))
    return codes, changes


def bit_trace(changes, width, bit):
    trace = []
    for time, value in changes:
        value = value.rjust(width, value[0] if value[0] in "xz" else "0")
        trace.append((time, value[width - 1 - bit]))
    return trace


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("mvg")
    parser.add_argument("--start", type=int, required=True)
    parser.add_argument("--end", type=int, required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--signal", action="append", required=True,
                        help="NAME or NAME[BIT]=LABEL, drawn top to bottom")
    arguments = parser.parse_args()

    codes, changes = read_vcd(arguments.vcd)
    by_name = {}
    for code, names in codes.items():
        for name, width in names:
            by_name.setdefault(name, (code, width))

    rows = []
    for entry in arguments.signal:
        name, _, label = entry.partition("=")
        bit = 0
        base = name
        if name.endswith("]") and "[" in name:
            base, index = name[:-1].split("[")
            bit = int(index)
        if base not in by_name:
            sys.exit("waveform: no signal %s in %s" % (base, arguments.vcd))
        code, width = by_name[base]
        rows.append((label or name, bit_trace(changes[code], width, bit)))

    left, right, row_height, top = 170, 20, 34, 40
    span = arguments.end - arguments.start
    width = 1100
    height = top + row_height * len(rows) + 30
    scale = (width - left - right) / span

    def x_of(time):
        return left + (min(max(time, arguments.start), arguments.end) - arguments.start) * scale

    out = ["viewbox 0 0 %d %d" % (width, height),
           "fill white rectangle 0 0 %d %d" % (width, height),
           "font DejaVu-Sans font-size 14 fill black",
           'text 10,22 "%s"' % arguments.title.replace('"', "'")]
    for number, (label, trace) in enumerate(rows):
        high = top + number * row_height + 6
        low = high + row_height - 14
        out.append('fill black text 10,%d "%s"' % (low, label))
        value = "x"
        changed = arguments.start
        points = []
        for time, new in trace + [(arguments.end, None)]:
            if time > arguments.start:
                points.append((max(changed, arguments.start), min(time, arguments.end), value))
            if new is None or time >= arguments.end:
                break
            value = new
            changed = time
        for begin, end, level in points:
            if end <= begin:
                continue
            x0, x1 = x_of(begin), x_of(end)
            if level in "xz":
                out.append("stroke none fill #f0a0a0 rectangle %.1f,%d %.1f,%d" % (x0, high, x1, low))
            else:
                y = high if level == "1" else low
                out.append("stroke #1040a0 stroke-width 2 fill none line %.1f,%d %.1f,%d" % (x0, y, x1, y))
        for (_, end_a, level_a), (begin_b, _, level_b) in zip(points, points[1:]):
            if level_a != level_b and level_a in "01" and level_b in "01":
                out.append("stroke #1040a0 stroke-width 2 line %.1f,%d %.1f,%d" % (x_of(begin_b), high, x_of(begin_b), low))
        out.append("stroke none")
    axis = top + row_height * len(rows) + 12
    out.append('fill black font-size 12 text %d,%d "%.1f ns"' % (left, axis + 12, arguments.start / 1000))
    out.append('text %d,%d "%.1f ns"' % (width - right - 60, axis + 12, arguments.end / 1000))
    out.append('fill #f0a0a0 rectangle %d,%d %d,%d' % (left + 300, axis + 2, left + 320, axis + 14))
    out.append('fill black text %d,%d "unknown (x)"' % (left + 326, axis + 12))
    with open(arguments.mvg, "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
