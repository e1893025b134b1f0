#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_compare.py -- the revision's scenario power against the product's
# ------------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

TOTAL = re.compile(r'^([\d.]+) mW on the run (.+), mode (\S+), corner (\S+)$')


def scenario_power(path, scenario):
    report = json.loads(Path(path).read_text())
    power = report.get('checks', {}).get('power')
    if power is None:
        raise ValueError(f'{path}: no power check in the report')
    if power.get('status') != 'pass':
        raise ValueError(f'{path}: the power check did not pass ({power.get("status")})')
    totals = [item for item in power.get('items', []) if item.get('name') == 'total']
    if len(totals) != 1:
        raise ValueError(f'{path}: {len(totals)} total items in the power check')
    match = TOTAL.match(totals[0].get('text', ''))
    if not match:
        raise ValueError(f'{path}: unparsed total item: {totals[0].get("text")!r}')
    run = match.group(2)
    if f'test={scenario}' not in run.replace('+', '').split():
        raise ValueError(f'{path}: the power comes from the run {run}, not from the {scenario} scenario')
    value = power.get('figures', {}).get('power_mw', {}).get('value')
    if not isinstance(value, (int, float)):
        raise ValueError(f'{path}: no power_mw figure')
    # The item prints four significant digits, so its last digit bounds the agreement.
    printed = match.group(1)
    decimals = len(printed.split('.')[1]) if '.' in printed else 0
    if abs(value - float(printed)) > 0.5 * 10 ** -decimals + 1e-6:
        raise ValueError(f'{path}: power_mw {value:.3f} differs from the total item {printed} mW')
    return value, report.get('inputs', {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--revision', required=True, help="report.json of the revision's power run")
    parser.add_argument('--reference', required=True, help="report.json of the product's power run")
    parser.add_argument('--scenario', required=True)
    parser.add_argument('--below-mw', type=float, required=True)
    parser.add_argument('--revision-def', required=True)
    parser.add_argument('--reference-def', required=True)
    args = parser.parse_args()

    try:
        revision, revision_inputs = scenario_power(args.revision, args.scenario)
        reference, reference_inputs = scenario_power(args.reference, args.scenario)
        for name, inputs, folder in (('revision', revision_inputs, args.revision_def),
                                     ('reference', reference_inputs, args.reference_def)):
            if folder not in inputs:
                raise ValueError(f'the {name} run did not read {folder}')
    except (OSError, ValueError) as error:
        print(f'FAIL  {error}')
        return 1

    saving = reference - revision
    print(f'FIGURE power_{args.scenario}_reference_mw {reference:.2f}')
    print(f'FIGURE power_{args.scenario}_revision_mw {revision:.2f}')
    print(f'FIGURE power_{args.scenario}_saving_mw {saving:.2f}')
    if saving < args.below_mw:
        print(f'FAIL  {args.scenario}: the revision draws {revision:.2f} mW, {saving:.2f} mW below the product\'s '
              f'{reference:.2f} mW, less than {args.below_mw:.1f} mW')
        return 1
    print(f'PASS  {args.scenario}: the revision draws {revision:.2f} mW, {saving:.2f} mW below the product\'s '
          f'{reference:.2f} mW (at least {args.below_mw:.1f} mW)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
