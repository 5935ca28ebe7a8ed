#!/usr/bin/env python3
import argparse
import re
import sys

BROADCAST = ("wt_valid", "wt_preload", "wt_index", "wt_data")


def skip_escaped(text, position):
    while position < len(text) and not text[position].isspace():
        position += 1
    return position


def instance_body(text, instance):
    """Start and end of the port list of one instance, inside its parentheses."""
    found = [match for match in re.finditer(r"(?<![\w$\\])" + re.escape(instance) + r"\s*\(", text)]
    if len(found) != 1:
        sys.exit(f"plant_bypass: {len(found)} instances named {instance}")
    start = found[0].end()
    depth = 1
    position = start
    while depth:
        if position >= len(text):
            sys.exit(f"plant_bypass: port list of {instance} not closed")
        character = text[position]
        if character == "\\":
            position = skip_escaped(text, position)
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        position += 1
    return start, position - 1


def connections(text, start, end):
    """Pin name to (start, end) of the expression inside .pin( ... )."""
    pins = {}
    position = start
    while position < end:
        match = re.compile(r"\.\s*([A-Za-z_][A-Za-z0-9_$]*)\s*\(").match(text, position)
        if not match:
            if text[position] == "\\":
                position = skip_escaped(text, position)
            else:
                position += 1
            continue
        open_at = match.end()
        depth = 1
        position = open_at
        while depth:
            character = text[position]
            if character == "\\":
                position = skip_escaped(text, position)
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            position += 1
        pins[match.group(1)] = (open_at, position - 1)
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--head", default="u_head")
    parser.add_argument("--lane", default="u_lane3")
    parser.add_argument("top")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.top) as source:
        text = source.read()

    head = connections(text, *instance_body(text, args.head))
    lane = connections(text, *instance_body(text, args.lane))
    for pin in BROADCAST:
        if pin not in head or pin not in lane:
            sys.exit(f"plant_bypass: {pin} not connected on both {args.head} and {args.lane}")

    # The lane takes the head's broadcast nets, so the station register is skipped for it alone.
    edits = sorted(((lane[pin], text[head[pin][0]:head[pin][1]]) for pin in BROADCAST), reverse=True)
    for (start, end), expression in edits:
        text = text[:start] + expression + text[end:]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"FAULT {args.lane} takes {', '.join(BROADCAST)} from {args.head}, bypassing the broadcast station")


if __name__ == "__main__":
    main()
