"""Differences between the Liberty views and the routed block, port by port, from the view check's sessions.

The view check (flow/check_views.tcl) writes the slack of every port for the block and for each pair of views
into its work folder; this report takes the same differences as the check (block slack less model slack, with
the reference register's arrivals taken out) and prints, for each pair, the largest input difference and the
range of the output setup and output hold differences, with and without the constraints' derates.

    python3 flow/report_view_differences.py build/rate_est/views_check
"""
import os
import sys


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"report_view_differences: cannot read {path}")
    slacks = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            # Tcl writes a name with brackets in braces
            words = [word.strip("{}") for word in line.split()]
            if words and words[0] == "reference":
                slacks["reference"] = (float(words[1]), float(words[2]))
            elif len(words) == 6 and words[1] in ("input", "output"):
                slacks[words[0]] = (words[1],) + tuple(words[2:])
            elif words:
                sys.exit(f"report_view_differences: {path} line {number} not read: {line.strip()}")
    if "reference" not in slacks:
        sys.exit(f"report_view_differences: {path} has no reference line")
    return slacks


def differences(block, model, held):
    block_late, block_early = block["reference"]
    model_late, model_early = model["reference"]
    result = {}
    for port, values in block.items():
        if port in ("reference", "clk") or port in held:
            continue
        if port not in model:
            sys.exit(f"report_view_differences: {port} is in the block's session but not in the model's")
        direction, block_setup, block_hold = values[0], values[1], values[2]
        model_setup, model_hold = model[port][1], model[port][2]
        if "INF" in (block_setup, block_hold, model_setup, model_hold):
            continue
        sign = -1 if direction == "input" else 1
        setup = float(block_setup) - float(model_setup) - sign * (block_late - model_late)
        hold = float(block_hold) - float(model_hold) + sign * (block_early - model_early)
        result[port] = (direction, setup, hold, float(values[4]) if values[4] not in ("", "none") else 0.0)
    return result


def summary(diffs):
    inputs = [(abs(value), port, check) for port, (direction, setup, hold, _) in diffs.items() if direction == "input"
              for check, value in (("setup", setup), ("hold", hold))]
    outputs = [(port, setup, hold, wire) for port, (direction, setup, hold, wire) in diffs.items()
               if direction == "output"]
    if not inputs or not outputs:
        sys.exit("report_view_differences: no input or no output compared")
    largest = max(inputs)
    setups = sorted(outputs, key=lambda item: abs(item[1]))
    holds = sorted(outputs, key=lambda item: abs(item[2]))
    wire = max(outputs, key=lambda item: item[3])
    return (f"inputs within {largest[0]:.2f} ({largest[1]} {largest[2]}); "
            f"output setup {setups[0][1]:+.2f} to {setups[-1][1]:+.2f} ({setups[-1][0]}); "
            f"output hold {holds[0][2]:+.2f} to {holds[-1][2]:+.2f} ({holds[-1][0]}); "
            f"port wire up to {wire[3]:.2f} ({wire[0]})")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: report_view_differences.py VIEWS_CHECK_FOLDER")
    work = sys.argv[1]
    for mode, corner in (("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")):
        name = f"rate_est_{corner}" if mode == "func" else f"rate_est_{mode}_{corner}"
        held = {"scan_en"} if mode == "func" else set()
        full = read(os.path.join(work, f"block_full_{mode}_{corner}.txt"))
        model = read(os.path.join(work, f"model_{mode}_{corner}.txt"))
        model["reference"] = full["reference"]
        for kind, prefix in (("nominal", "block"), ("unloaded", "block_unloaded"), ("derated", "block_derated")):
            block = read(os.path.join(work, f"{prefix}_{mode}_{corner}.txt"))
            print(f"{name} {kind}: {summary(differences(block, model, held))}")


main()
