import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--shift", type=float, required=True, help="ns added to every value of the pin's late arc")
    args = parser.parse_args()

    with open(args.lib) as source:
        text = source.read()

    start = text.index(f'pin("{args.pin}")')
    # The late arc is the first timing group of the pin without an sdf_cond.
    position = start
    while True:
        position = text.index("timing()", position)
        depth = 0
        for end in range(text.index("{", position), len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        group = text[position:end]
        if "sdf_cond" not in group:
            break
        position = end

    def shift_values(match):
        numbers = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group()) + args.shift:.5f}", match.group(1))
        return f"values({numbers})"

    edited = re.sub(r"values\(([^)]*)\)", shift_values, group, flags=re.S)
    with open(args.out, "w") as target:
        target.write(text[:position] + edited + text[end:])
    print(f"{args.out}: late arc of {args.pin} moved by {args.shift:+.3f} ns")


if __name__ == "__main__":
    main()
