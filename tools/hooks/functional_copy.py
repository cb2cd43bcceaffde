import argparse
import re
import sys


def drop_outputs(text, ports):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit("functional_copy: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("functional_copy: no port " + " ".join(missing))
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+wire)?(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        wire = re.compile(r"^\s*wire(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        if len(declaration.findall(text)) != 1:
            sys.exit(f"functional_copy: no single declaration of output {port}")
        if wire.search(text):
            text = declaration.sub("", text)
        else:
            text = declaration.sub(lambda m: f"{m.group(1)}wire{m.group(3) or ''} {port};", text)
    return text


def pin_widths(boxes):
    widths = {}
    module = None
    for line in open(boxes, encoding="utf-8"):
        start = re.match(r"\s*module\s+(\S+?)\s*\(", line)
        if start:
            module = start.group(1)
            continue
        port = re.match(r"\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
        if module and port:
            high, low, name = port.groups()
            widths[(module, name)] = abs(int(high) - int(low)) + 1 if high else 1
    return widths


def tie_pins(text, pins, widths):
    for cell, pin in pins:
        width = widths.get((cell, pin))
        if width is None:
            sys.exit(f"functional_copy: {cell} has no input {pin}")
        whole = re.compile(r"\.(" + re.escape(pin) + r")\s*\((?:[^()]|\([^()]*\))*\)")
        bits = re.compile(r"\.\\" + re.escape(pin) + r"\[(\d+)\]\s+\((?:[^()]|\([^()]*\))*\)")
        instance = re.compile(r"^(\s*" + re.escape(cell) + r"\s+(?:#\(.*?\)\s*)?\S+\s*\()(.*?)(\);)", re.M | re.S)
        count = 0

        def tie(match):
            nonlocal count
            body, whole_count = whole.subn(f".{pin}({width}'b0)", match.group(2))
            body, bit_count = bits.subn(lambda m: f".\\{pin}[{m.group(1)}] (1'b0)", body)
            if whole_count + bit_count:
                count += 1
            return match.group(1) + body + match.group(3)

        text = instance.sub(tie, text)
        if count == 0:
            sys.exit(f"functional_copy: no instance of {cell} with pin {pin}")
    return text


def main():
    parser = argparse.ArgumentParser(description="a copy of a netlist for the functional-mode equivalence check")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--drop-output", action="append", default=[])
    parser.add_argument("--tie-pin", action="append", default=[], help="CELL/PIN, an input of a black box")
    parser.add_argument("--boxes", help="the black boxes' ports")
    args = parser.parse_args()

    text = open(args.source, encoding="utf-8").read()
    if args.drop_output:
        text = drop_outputs(text, args.drop_output)
    if args.tie_pin:
        if not args.boxes:
            sys.exit("functional_copy: --tie-pin needs --boxes")
        pins = [tuple(item.split("/", 1)) for item in args.tie_pin]
        text = tie_pins(text, pins, pin_widths(args.boxes))
    with open(args.copy, "w", encoding="utf-8") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
