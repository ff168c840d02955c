#!/usr/bin/env python3
import argparse
import re

from simulation_summary import finish


# FLOW LOGS
# The stage that stitches the chains logs one line per chain, for example "scan: chain 8 on clk, 1175 flops".

def planned_lengths(logs):
    lengths = {}
    for path in logs:
        found = 0
        with open(path) as handle:
            for line in handle:
                match = re.match(r"scan: chain (\d+) on (\S+), (\d+) flops", line)
                if match:
                    lengths[int(match.group(1))] = int(match.group(3))
                    found += 1
        if not found:
            raise ValueError(f"{path}: no chain lengths in the log")
    return lengths


# TRACE

def read_trace(path, chains):
    inputs = []
    outputs = []
    low_cycles = {}
    start_enables = None
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "enables":
                start_enables = fields[1]
            elif fields[0] == "enable_low_cycles":
                low_cycles[int(fields[1])] = int(fields[2])
            elif fields[0] == "end":
                ended = True
            elif len(fields) == 2 and len(fields[0]) == chains and len(fields[1]) == chains:
                # Bit 0 is the last character of a Verilog binary value
                inputs.append(fields[0][::-1].lower())
                outputs.append(fields[1][::-1].lower())
            else:
                raise ValueError(f"{path}: unparsed line {line.strip()!r}")
    if not ended:
        raise ValueError(f"{path}: the simulation did not finish")
    return inputs, outputs, low_cycles, start_enables


# CHAIN LENGTH
# The length is the one delay at which the output repeats the input stream. At least twice the delay in bits must be
# compared, so a delay is searched only up to a third of the trace.

def measure(inputs, outputs, chain):
    cycles = len(inputs)
    driven = [bits[chain] for bits in inputs]
    seen = [bits[chain] for bits in outputs]
    for delay in range(1, cycles // 3 + 1):
        if all(seen[cycle] == driven[cycle - delay] for cycle in range(delay, cycles)):
            return delay
    return None


# A bit is unknown when it is X or Z, or, in a two-state simulator, when runs from different random initial states
# disagree on it.
def unknown_after(traces, chain, start):
    count = 0
    for cycle in range(start, len(traces[0][1])):
        values = {outputs[cycle][chain] for _, outputs, _, _ in traces}
        if len(values) > 1 or not values <= {"0", "1"}:
            count += 1
    return count


def mismatches(inputs, outputs, chain, delay):
    return sum(1 for cycle in range(delay, len(inputs)) if outputs[cycle][chain] != inputs[cycle - delay][chain])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", action="append", required=True, help="trace of one run, all from the same pattern")
    parser.add_argument("--log", action="append", required=True, help="log of the stage that stitched a level's chains")
    parser.add_argument("--chains", type=int, default=11)
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    lines = []
    failures = []
    traces = []
    planned = {}
    try:
        planned = planned_lengths(arguments.log)
        traces = [read_trace(path, arguments.chains) for path in arguments.trace]
    except (OSError, ValueError) as error:
        failures.append(str(error))
        traces = []
    if traces and any(trace[0] != traces[0][0] for trace in traces):
        failures.append("the runs were not driven with the same pattern")
        traces = []

    # Partition chains are logged once for the partition, as chains 0 and 1
    expected = {}
    for chain in range(arguments.chains):
        if chain < 2 * arguments.partitions:
            expected[chain] = planned.get(chain % 2)
        else:
            expected[chain] = planned.get(chain)

    if traces:
        inputs, outputs, low_cycles, _ = traces[0]
        for path, (_, _, _, start_enables) in zip(arguments.trace, traces):
            if start_enables != "0" * arguments.partitions:
                failures.append(f"seq_clock_enable {start_enables} at the start of shift in {path}")
        lines.append(f"figure shift_cycles {len(inputs)}")
        lines.append(f"figure runs {len(traces)}")
        for chain in range(arguments.chains):
            delay = measure(inputs, outputs, chain)
            plan = expected[chain]
            if delay is None:
                flush = plan if plan else len(inputs) // 3
                lines.append(f"figure chain_{chain}_mismatch_bits {mismatches(inputs, outputs, chain, flush)}")
                lines.append(f"figure chain_{chain}_unknown_bits {unknown_after(traces, chain, flush)}")
                failures.append(f"chain {chain} does not return the pattern at any length up to {len(inputs) // 3}")
                continue
            unknown = unknown_after(traces, chain, delay)
            lines.append(f"figure chain_{chain}_length_flops {delay}")
            lines.append(f"figure chain_{chain}_compared_bits {len(inputs) - delay}")
            lines.append(f"figure chain_{chain}_unknown_bits {unknown}")
            if unknown:
                failures.append(f"chain {chain} has {unknown} unknown bits after the flush")
            if plan is None:
                failures.append(f"chain {chain} has no length in the flow's log")
            elif delay != plan:
                failures.append(f"chain {chain} is {delay} flops long, the flow reports {plan}")
            if len(inputs) - delay < 2 * delay:
                failures.append(f"chain {chain} compared on fewer than twice its length")
        for beam in range(arguments.partitions):
            if beam not in low_cycles:
                failures.append(f"no enable count for partition {beam}")
            lines.append(f"figure partition_{beam}_clock_enable_low_cycles {low_cycles.get(beam, 0)}")

    for chain in sorted(planned):
        lines.append(f"figure planned_chain_{chain}_length_flops {planned[chain]}")
    finish(arguments.summary, lines, failures)


if __name__ == "__main__":
    main()
