#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scenario_table.py -- power by scenario and layout, and the IR drop
# ------------------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

SPLIT = ('clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw',
         'leakage_power_mw')


def passed_check(path, check):
    if not path.is_file():
        raise ValueError(f'{path} is missing')
    report = json.loads(path.read_text())
    result = report.get('checks', {}).get(check)
    if result is None:
        raise ValueError(f'{path}: no {check} check')
    if result.get('status') != 'pass':
        raise ValueError(f'{path}: the {check} check did not pass ({result.get("status")})')
    figures = {name: entry.get('value') for name, entry in result.get('figures', {}).items()}
    return result, figures


def power_run(out, layout, scenario):
    path = out / f'{layout}_{scenario}' / 'report.json'
    result, figures = passed_check(path, 'power')
    total = next((item['text'] for item in result.get('items', []) if item.get('name') == 'total'), '')
    if f'test={scenario}' not in total.replace('+', ' '):
        raise ValueError(f'{path}: the total item does not come from the {scenario} test: {total!r}')
    for name in ('power_mw', 'workload_ns') + SPLIT:
        if not isinstance(figures.get(name), (int, float)):
            raise ValueError(f'{path}: no figure {name}')
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True, type=Path)
    parser.add_argument('--layouts', nargs='+', required=True)
    parser.add_argument('--scenarios', nargs='+', required=True)
    parser.add_argument('--macro-mw', type=float, required=True, help="sign-off's fixed macro adders")
    parser.add_argument('--ir-limit-pct', type=float, required=True)
    parser.add_argument('--highest', help='print only the highest-power scenario of this layout')
    args = parser.parse_args()

    try:
        if args.highest:
            powers = {scenario: power_run(args.out, args.highest, scenario)['power_mw']
                      for scenario in args.scenarios}
            print(max(powers, key=powers.get))
            return 0

        runs = {(layout, scenario): power_run(args.out, layout, scenario)
                for layout in args.layouts for scenario in args.scenarios}
    except (OSError, ValueError) as error:
        print(f'FAIL  {error}')
        return 1

    print('Power by scenario (mW, sign-off power check at TT; idle less the macro adders for the SoC)')
    print(f'{"layout":<10} {"scenario":<9} {"window ns":>10} {"total":>8} {"clock":>7} {"seq":>7} {"comb":>7} '
          f'{"macro":>7} {"leak":>6} {"no adders":>9}')
    for (layout, scenario), figures in runs.items():
        print(f'{layout:<10} {scenario:<9} {figures["workload_ns"]:>10.1f} {figures["power_mw"]:>8.2f} '
              f'{figures["clock_power_mw"]:>7.2f} {figures["sequential_power_mw"]:>7.2f} '
              f'{figures["combinational_power_mw"]:>7.2f} {figures["macro_power_mw"]:>7.2f} '
              f'{figures["leakage_power_mw"]:>6.2f} {figures["power_mw"] - args.macro_mw:>9.2f}')
        print(f'FIGURE power_{layout}_{scenario}_mw {figures["power_mw"]:.2f}')

    failed = False
    print()
    for layout in args.layouts:
        highest = max(args.scenarios, key=lambda scenario: runs[(layout, scenario)]['power_mw'])
        try:
            _, figures = passed_check(args.out / f'{layout}_ir' / 'report.json', 'ir')
        except (OSError, ValueError) as error:
            print(f'FAIL  {layout}: {error}')
            failed = True
            continue
        drop = figures.get('ir_drop_pct')
        if not isinstance(drop, (int, float)):
            print(f'FAIL  {layout}: no ir_drop_pct figure')
            failed = True
            continue
        print(f'FIGURE ir_drop_{layout}_{highest}_pct {drop:.2f}')
        if drop > args.ir_limit_pct:
            print(f'FAIL  {layout}: static IR drop {drop:.2f}% at the {highest} scenario, limit {args.ir_limit_pct}%')
            failed = True
        else:
            print(f'PASS  {layout}: static IR drop {drop:.2f}% at the {highest} scenario, limit {args.ir_limit_pct}%')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
