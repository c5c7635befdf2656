#!/usr/bin/env python3

import argparse


def read_table(path):
    lines = [line.rstrip("\n").split("\t") for line in open(path)]
    header = lines[0]
    return header[0], {row[0]: dict(zip(header[1:], row[1:])) for row in lines[1:]}


def merged_order(tables):
    """Rows of every table, each after the row that precedes it in its own table."""
    order = []
    for table in tables:
        previous = None
        for key in table:
            if key not in order:
                position = order.index(previous) + 1 if previous is not None else 0
                order.insert(position, key)
            previous = key
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--columns", required=True)
    parser.add_argument("--change", action="store_true", help="add the second design less the first")
    parser.add_argument("designs", nargs="+", help="label=table")
    args = parser.parse_args()

    labels = [design.split("=", 1)[0] for design in args.designs]
    names, tables = zip(*(read_table(design.split("=", 1)[1]) for design in args.designs))
    columns = args.columns.split(",")

    header = [names[0]]
    for column in columns:
        header += [f"{label} {column}" for label in labels]
        if args.change:
            header.append("change")
    lines = [header]
    for key in merged_order(tables):
        line = [key]
        for column in columns:
            values = [table[key][column] if key in table else "" for table in tables]
            line += values
            if args.change:
                numbers = [int(value) if value else 0 for value in values]
                line.append(f"{numbers[1] - numbers[0]:+d}")
        lines.append(line)

    widths = [max(len(line[index]) for line in lines) for index in range(len(header))]
    for line in lines:
        cells = [line[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(line[1:], widths[1:])]
        print("  ".join(cells).rstrip())


if __name__ == "__main__":
    main()
