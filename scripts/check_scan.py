#!/usr/bin/env python3
# Usage: check_scan.py CHAINS_JSON SIMULATION_LOG [WINDOW]
# Judges the scan shift simulation against the chains traced on the database.
import json
import re
import sys

results = []


def check(item, passed, detail=""):
    results.append((item, bool(passed), detail))


def inverse(bits):
    return bits.translate(str.maketrans("01", "10"))


# The lag and polarity at which a chain's output repeats an input stream, if any.
def find_lag(driven, seen, window):
    for lag in range(1, len(seen) - window + 1):
        tail = seen[lag:]
        head = driven[:len(seen) - lag]
        if tail == head:
            return lag, "true"
        if tail == inverse(head):
            return lag, "inverted"
    return None, None


def main():
    chains_file, log_file = sys.argv[1:3]
    window = int(sys.argv[3]) if len(sys.argv) > 3 else 256
    traced = json.load(open(chains_file))
    chains = traced["chains"]

    # SIMULATION LOG
    driven, seen, done, errors = [], [], None, []
    for number, line in enumerate(open(log_file), 1):
        line = line.strip()
        if re.match(r"(%Error|ERROR|Error|FATAL)", line, re.IGNORECASE):
            errors.append(f"line {number}: {line[:80]}")
        if not line.startswith("shift"):
            continue
        match = re.fullmatch(r"shift (\d+) ([01xzXZ]{16}) ([01xzXZ]{16})", line)
        final = re.fullmatch(r"shift done (\d+)", line)
        if match and int(match.group(1)) == len(driven):
            driven.append(match.group(2).lower())
            seen.append(match.group(3).lower())
        elif final:
            done = int(final.group(1))
        else:
            errors.append(f"line {number}: unparsed: {line[:80]}")
    check("simulation: ran to the end without error", done is not None and done == len(driven) and not errors,
          "; ".join(errors[:3]) or f"{len(driven)} cycles")
    unknown_in = sum(1 for bits in driven if re.search("[xz]", bits))
    check("simulation: every scan_in bit driven 0 or 1", unknown_in == 0, f"{unknown_in} cycles")

    # CHAINS
    flops = [name for chain in chains for name in chain["flops"]]
    ports = traced.get("scan_inputs")
    check("chains: 16 scan_in ports, each with a traced chain", len(chains) == ports == 16,
          f"{ports} ports, {len(chains)} chains")
    check("chains: every scan flop on exactly one chain",
          len(flops) == len(set(flops)) == traced["scan_flops"],
          f"{len(set(flops))} on chains, {traced['scan_flops']} in the design")

    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        polarity = "inverted" if length % 2 else "true"
        ends = chain["end"] == f"scan_out[{index}]" and not chain["fault"]
        check(f"chain {index}: traced from scan_in[{index}] to scan_out[{index}]", ends,
              chain["fault"] or f"{length} flops, {chain['latches']} lockup latches, ends on {chain['end']}")

        bit = 15 - index
        stream_in = "".join(bits[bit] for bits in driven)
        stream_out = "".join(bits[bit] for bits in seen)
        if len(stream_out) < length + window:
            check(f"chain {index}: shifts its traced length", False,
                  f"{len(stream_out)} cycles run, {length + window} needed")
            continue
        unknown = [cycle for cycle in range(length, len(stream_out)) if stream_out[cycle] in "xz"]
        check(f"chain {index}: scan_out[{index}] known once filled", not unknown,
              f"first unknown at cycle {unknown[0]}" if unknown else f"cycles {length} to {len(stream_out) - 1}")
        expected = stream_in[:len(stream_out) - length]
        if polarity == "inverted":
            expected = inverse(expected)
        if stream_out[length:] == expected:
            detail = f"{length} cycles, {polarity}"
        else:
            detail = "pattern not seen"
            for source in range(16):
                lag, found = find_lag("".join(bits[15 - source] for bits in driven), stream_out, window)
                if lag:
                    detail = f"scan_in[{source}] seen after {lag} cycles, {found}"
                    break
            detail += f", expected scan_in[{index}] after {length} cycles, {polarity}"
        check(f"chain {index}: shifts its traced length", stream_out[length:] == expected, detail)

    for item, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {item}" + (f" ({detail})" if detail else ""))
    failed = sum(1 for result in results if not result[1])
    print(f"CHECK SCAN {'PASS' if failed == 0 else 'FAIL'} ({len(results)} items, {failed} failed)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
