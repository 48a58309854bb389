#!/usr/bin/env python3
"""usage: correlation.py GRT_SLOW FINAL_SLOW GRT_FAST FINAL_FAST REPORT

Each input is written by flow/report_correlation.tcl.
"""
import statistics
import sys


def read(path):
    slack, start, clock, header = {}, {}, {}, None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if line.startswith('#'):
                header = line[1:].split()
            elif fields and fields[0] == 'slack' and len(fields) == 4:
                slack[fields[1]] = float(fields[2])
                start[fields[1]] = fields[3]
            elif fields and fields[0] == 'clock' and len(fields) == 3:
                clock[fields[1]] = float(fields[2])
            else:
                sys.exit(f'CORRELATION FAIL {path}:{number}: cannot read "{line.rstrip()}"')
    if header is None or not slack or not clock:
        sys.exit(f'CORRELATION FAIL {path}: no header, no endpoint or no clock arrival')
    return header, slack, start, clock


def clock_of(pin, clocks):
    """Clock arrival at the pin's flop or macro"""
    cell = pin.rsplit('/', 1)[0]
    for name in ('CLK', 'clk'):
        if f'{cell}/{name}' in clocks:
            return clocks[f'{cell}/{name}']
    return None


def quantiles(values):
    values = sorted(values)
    pick = lambda q: values[min(len(values) - 1, int(q * len(values)))]
    return (f'mean {statistics.mean(values):+7.1f}  median {pick(0.5):+7.1f}  10% {pick(0.1):+7.1f}  '
            f'90% {pick(0.9):+7.1f}  n {len(values)}')


def compare(kind, grt, final, lines):
    _, grt_slack, grt_start, grt_clock = grt
    _, final_slack, final_start, final_clock = final
    common = sorted(set(grt_slack) & set(final_slack))
    if not common:
        sys.exit(f'CORRELATION FAIL {kind}: no endpoint is in both windows')
    lines.append(f'{kind}: {len(grt_slack)} endpoints in the global-route window, {len(final_slack)} in the '
                 f'extracted one, {len(common)} in both')
    change, clock_change, data_change = [], [], []
    for end in common:
        change.append(final_slack[end] - grt_slack[end])
        capture = (clock_of(end, final_clock), clock_of(end, grt_clock))
        launch = (clock_of(final_start[end], final_clock), clock_of(final_start[end], grt_clock))
        if None not in capture and None not in launch and final_start[end] == grt_start[end]:
            skew = (capture[0] - capture[1]) - (launch[0] - launch[1])
            # sign flips for hold
            skew = skew if kind == 'setup' else -skew
            clock_change.append(skew)
            data_change.append(final_slack[end] - grt_slack[end] - skew)
    lines.append(f'  slack change, extracted less global route (ps): {quantiles(change)}')
    if clock_change:
        lines.append(f'    of it from the clock arrivals at the two ends: {quantiles(clock_change)}')
        lines.append(f'    of it from the data path:                     {quantiles(data_change)}')
    worst = sorted(final_slack, key=final_slack.get)[:15]
    lines.append(f'  worst {len(worst)} extracted endpoints (extracted, global route ps):')
    for end in worst:
        before = f'{grt_slack[end]:8.1f}' if end in grt_slack else '  beyond'
        lines.append(f'    {final_slack[end]:8.1f} {before}  {end}  from {final_start[end]}')
    shared = sorted(set(grt_clock) & set(final_clock))
    arrival = [final_clock[pin] - grt_clock[pin] for pin in shared]
    lines.append(f'  clock arrival at flops and macros, extracted less global route (ps): {quantiles(arrival)}')


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    grt_slow, final_slow, grt_fast, final_fast = (read(path) for path in sys.argv[1:5])
    lines = [f'Timing correlation, global route ({grt_slow[0][3]}) against the extracted layout '
             f'({final_slow[0][3]})', '']
    compare('setup', grt_slow, final_slow, lines)
    lines.append('')
    compare('hold', grt_fast, final_fast, lines)
    with open(sys.argv[5], 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


main()
