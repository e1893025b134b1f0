#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scenario_design.py -- a layout's design description with the scenario bench
# ------------------------------------------------------------------------------
# Writes a copy of a design description whose bench and model are the
# revision's bench, which adds the idle and trained tests. Everything else is
# the layout's own, the runs too unless others are given.

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', required=True, type=Path)
    parser.add_argument('--bench', required=True, type=Path, help='folder of the scenario bench files')
    parser.add_argument('--out', required=True, type=Path)
    parser.add_argument('--runs', nargs='+', help='plusargs of each run, in place of the design\'s own')
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    files = []
    for name in design['bench']['files']:
        path = args.bench / Path(name).name
        if not path.is_file():
            print(f'FAIL  {path} is missing for {name}')
            return 1
        files.append(str(path))
    model = args.bench / Path(design['model']).name
    if not model.is_file():
        print(f'FAIL  {model} is missing for the model {design["model"]}')
        return 1
    design['bench']['files'] = files
    design['model'] = str(model)
    if args.runs:
        design['bench']['plusargs'] = args.runs

    args.out.parent.mkdir(parents=True, exist_ok=True)
    text = json.dumps(design, indent=2) + '\n'
    if not args.out.is_file() or args.out.read_text() != text:
        args.out.write_text(text)
    print(f'{args.out}: {args.design} with the bench of {args.bench}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
