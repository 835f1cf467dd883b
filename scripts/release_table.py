#!/usr/bin/env python3
# =============================================================================
# release_table.py : tables of a release run for its record
# =============================================================================
# Reads the four sign-off reports and the chain's time log of one build
# folder and prints reStructuredText tables: verdicts, slack per mode and
# corner, and the chain's parts. A report, check or item that is missing is
# an error, never an empty cell.
# Usage: release_table.py BUILD   (BUILD holds signoff/*/report.json and
#                                  chain_times.csv)

import csv
import json
import os
import sys

CONFIGS = ['sse_slice', 'sse_slice_revb', 'sse_top', 'sse_top_revb']
MODES = ['func', 'scan']
CORNERS = ['SS', 'TT', 'FF']


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = '  '.join('=' * w for w in widths)
    line = lambda r: '  '.join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip()
    return '\n'.join([rule, line(header), rule] + [line(r) for r in rows] + [rule])


def item(report, check, name):
    for entry in report['checks'][check]['items']:
        if entry['name'] == name:
            return entry
    raise KeyError(f"{report['name']}: no item {name} in check {check}")


def first_number(text):
    return float(text.split()[0])


def main():
    if len(sys.argv) != 2:
        print('usage: release_table.py BUILD', file=sys.stderr)
        return 2
    build = sys.argv[1]
    reports = {}
    for config in CONFIGS:
        with open(os.path.join(build, 'signoff', config, 'report.json')) as handle:
            reports[config] = json.load(handle)

    rows = []
    for config, report in reports.items():
        figures = report['checks']['size']['items']
        failed = [name for name, check in report['checks'].items() if check['status'] not in ('pass', 'n/a')]
        passed = sum(1 for check in report['checks'].values() if check['status'] == 'pass')
        ir = [first_number(item(report, 'ir', f'drop/{net}')['text']) for net in ('VDD', 'VSS')]
        power = item(report, 'power', 'total')['text'].split()[0]
        cells = item(report, 'size', 'cells')['text'].split()[0]
        rows.append([config, 'SIGNOFF ' + report['verdict'], str(report['release']).lower(), passed,
                     ' '.join(failed) or '-', f'{ir[0]:.3f} / {ir[1]:.3f}', power, cells])
    print(table(['Configuration', 'Verdict', 'Release', 'Checks passed', 'Failed', 'IR VDD / VSS (%)',
                 'Power (mW, TT)', 'Cells'], rows))
    print()

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [mode, corner]
            for config in CONFIGS:
                report = reports[config]
                setup = first_number(item(report, 'slack', f'setup/{mode}/{corner}')['text']) * 1000
                hold = first_number(item(report, 'slack', f'hold/{mode}/{corner}')['text']) * 1000
                row.append(f'{setup:+.1f} / {hold:+.1f}')
            rows.append(row)
    print(table(['Mode', 'Corner'] + [f'{c} (ps)' for c in CONFIGS], rows))
    print()

    rows = []
    with open(os.path.join(build, 'chain_times.csv')) as handle:
        for entry in csv.DictReader(handle):
            rows.append([entry['part'], entry['start_utc'][11:], entry['end_utc'][11:], entry['minutes'],
                         entry['peak_process_gb'], entry['exit']])
    if not rows:
        raise ValueError('chain_times.csv has no parts')
    print(table(['Part', 'Start', 'End', 'Minutes', 'Peak (GB)', 'Exit'], rows))
    return 0


if __name__ == '__main__':
    sys.exit(main())
