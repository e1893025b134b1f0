#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_build_folder.py -- a layout folder belongs to the calling configuration
# ------------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path


def stamp_files(path):
    files = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split(None, 1)
        if len(words) != 2 or len(words[0]) != 32:
            raise ValueError(f'{path}:{number}: not a line of md5sum: {line!r}')
        files.append(words[1].strip())
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder', type=Path)
    parser.add_argument('--stage', nargs='+', action='append', required=True, metavar=('STAMP', 'INPUT'),
                        help='a stamp of the folder and the inputs that this call would stamp')
    args = parser.parse_args()

    stamps = args.folder / 'stamps'
    found = [stage for stage in args.stage if (stamps / stage[0]).is_file()]

    # A folder without the flow's stamps is new, unless it already holds a
    # layout that other rules made.
    if not found:
        made = sorted(path.name for path in args.folder.glob('6_final.*')) if args.folder.is_dir() else []
        if made:
            print(f'FAIL  {args.folder} holds {", ".join(made)} made by other rules and none of the flow\'s stamps; '
                  f'call with FLOW_STAGES=0 to read its views')
            return 1
        print(f'PASS  {args.folder} holds no layout yet')
        return 0

    failed = False
    for stamp, *inputs in args.stage:
        path = stamps / stamp
        if not path.is_file():
            print(f'FAIL  {path} is missing while other stamps of the flow are there')
            failed = True
            continue
        try:
            recorded = stamp_files(path)
        except ValueError as error:
            print(f'FAIL  {error}')
            failed = True
            continue
        if recorded != inputs:
            print(f'FAIL  {args.folder} was built from other inputs than this call names, stamp {stamp}:')
            for name in sorted(set(recorded) - set(inputs)):
                print(f'        folder only: {name}')
            for name in sorted(set(inputs) - set(recorded)):
                print(f'        call only:   {name}')
            if sorted(recorded) == sorted(inputs):
                print('        the same inputs in another order')
            failed = True
    if failed:
        print('FAIL  call make with the variables of the folder\'s own configuration, or FLOW_STAGES=0')
        return 1
    print(f'PASS  {args.folder} was built by this configuration ({", ".join(stage[0] for stage in found)})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
