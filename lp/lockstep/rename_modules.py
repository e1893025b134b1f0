#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# rename_modules.py -- suffixed module copies of one RTL
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

KEYWORDS = set('''
    module endmodule input output inout logic wire reg int integer bit byte shortint longint real time string
    genvar localparam parameter assign always always_ff always_comb always_latch initial final begin end if else
    case casez casex endcase unique unique0 priority for foreach while do repeat forever return function
    endfunction task endtask typedef struct union enum packed signed unsigned generate endgenerate default
    posedge negedge or and not automatic static const var void import export package endpackage interface
    endinterface modport class endclass assert assume cover property sequence disable iff wait fork join
    join_any join_none break continue
'''.split())

DECLARATION = re.compile(r'^\s*module\s+([A-Za-z_]\w*)', re.M)
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\b\s*(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\))?\s*\b([A-Za-z_]\w*)\s*\(',
                      re.M)
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:logic|wire)?\s*((?:\[[^\]]*\]\s*)*)([A-Za-z_]\w*)', re.M)


def code_of(text):
    """The text with comments blanked and line breaks kept."""
    blank = lambda match: re.sub(r'[^\n]', ' ', match[0])
    return re.sub(r'//[^\n]*|/\*.*?\*/', blank, text, flags=re.S)


def line_of(text, offset):
    return text.count('\n', 0, offset) + 1


def modules_in(paths):
    names = {}
    for path in paths:
        for match in DECLARATION.finditer(code_of(Path(path).read_text())):
            names[match[1]] = path
    return names


def instances_in(code):
    for match in INSTANCE.finditer(code):
        if match[1] not in KEYWORDS and match[2] not in KEYWORDS:
            yield match[1], match.start(1)


def header_ports(path, module):
    code = code_of(Path(path).read_text())
    start = re.search(rf'^\s*module\s+{module}\b', code, re.M)
    if not start:
        sys.exit(f'rename_modules: {path} declares no module {module}')
    header = code[start.end():code.index(');', start.end())]
    return [(direction, re.sub(r'\s+', '', width), name) for direction, width, name in PORT.findall(header)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--suffix', required=True)
    parser.add_argument('--out', required=True, type=Path)
    parser.add_argument('--library', nargs='*', default=[], help='cell and macro models, used as they are')
    parser.add_argument('--top', required=True)
    parser.add_argument('--wrapper', help='module of the top name whose ports must equal the top\'s')
    parser.add_argument('files', nargs='+')
    args = parser.parse_args()

    library = modules_in(args.library)
    own = modules_in(args.files)
    if args.top not in own:
        sys.exit(f'rename_modules: no file declares the top module {args.top}')
    clashes = sorted(set(own) & set(library))
    if clashes:
        sys.exit(f'rename_modules: RTL modules named as library cells: {", ".join(clashes)}')

    # Renaming
    pattern = re.compile(r'\b(' + '|'.join(sorted(own, key=len, reverse=True)) + r')\b')
    args.out.mkdir(parents=True, exist_ok=True)
    written = []
    for path in args.files:
        text = pattern.sub(lambda match: match[1] + args.suffix, Path(path).read_text())
        target = args.out / (Path(path).stem + args.suffix + '.sv')
        target.write_text(text)
        written.append(target)

    # Every declaration renamed and every instance of a renamed module or a library cell
    faults = []
    renamed = {name + args.suffix for name in own}
    for target in written:
        text = target.read_text()
        code = code_of(text)
        for match in DECLARATION.finditer(code):
            if not match[1].endswith(args.suffix):
                faults.append(f'{target}:{line_of(text, match.start(1))}: module {match[1]} is not renamed')
        for name, offset in instances_in(code):
            if name not in renamed and name not in library:
                faults.append(f'{target}:{line_of(text, offset)}: unrenamed module {name} is instantiated, '
                              f'and no RTL file given declares it')
    if faults:
        print('\n'.join(faults))
        sys.exit(f'rename_modules: {len(faults)} unrenamed module names with suffix {args.suffix}')

    # The wrapper stands in for the top at the bench, so its ports must be the top's
    if args.wrapper:
        top_file = args.out / (Path(own[args.top]).stem + args.suffix + '.sv')
        expected = header_ports(top_file, args.top + args.suffix)
        found = header_ports(args.wrapper, args.top)
        if not expected:
            sys.exit(f'rename_modules: no ports read from {top_file}')
        for number in range(max(len(expected), len(found))):
            want = expected[number] if number < len(expected) else None
            have = found[number] if number < len(found) else None
            if want != have:
                sys.exit(f'rename_modules: port {number} of {args.wrapper} is {have}, the top {args.top} has {want}')
    print(f'rename_modules: {len(own)} modules renamed with suffix {args.suffix} into {args.out}')


if __name__ == '__main__':
    main()
