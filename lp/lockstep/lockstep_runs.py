#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# lockstep_runs.py -- lockstep runs, their verdicts and a summary
# ------------------------------------------------------------------------------

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SUMMARY = re.compile(r'lockstep: compared at (\d+) clk_core and (\d+) clk_link edges, (\d+) mismatches')
READS = re.compile(r'lockstep: (\d+) context reads checked of (\d+) requested, (\d+) with stale estimates')
DIFFERENCE = re.compile(r'lockstep: (\S+) differs at ([\d.]+) ns: reference (\S+), candidate (\S+)')
INVARIANT = re.compile(r'invariant: (.*)')
CROSSING = re.compile(r'crossing: (.*)')
FAR_SIDES = re.compile(r'lockstep: far sides checked over (\d+) core and (\d+) link resets, (\d+) blocked edges, '
                       r'(\d+) entries taken')
FIGURE = re.compile(r'^FIGURE (\w+) (\S+)$', re.M)
STARTED = re.compile(r'^test (\w+) seed \d+ core period ([\d.]+) ns', re.M)


class Run:
    def __init__(self, name, command, tests, log, figures=()):
        self.name = name
        self.command = command
        self.tests = tests
        self.log = log
        self.figures = list(figures)
        self.seconds = 0.0
        self.reason = ''
        self.found = {}
        self.reads = None
        self.far_sides = None


def locked_runs(design, command, period, work):
    runs = []
    for number, plusargs in enumerate(json.loads(Path(design).read_text())['bench']['plusargs'], 1):
        words = plusargs.split()
        tests = next(word for word in words if word.startswith('+test=')).split('=', 1)[1].split(',')
        name = 'locked ' + ' '.join(word.lstrip('+') for word in words)
        runs.append(Run(name, command + words + [f'+period_ns={period}'], tests, work / f'locked_{number:02d}.log'))
    return runs


def scenario_runs(scenarios, figures, command, period, work):
    return [Run(f'scenario test={test}', command + [f'+test={test}', f'+period_ns={period}'], [test],
                work / f'scenario_{test}.log', figures.get(test, ())) for test in scenarios]


def random_runs(seeds, command, period, work):
    return [Run(f'random seed={seed}', command + [f'+seed={seed}', f'+period_ns={period}'], ['random_lockstep'],
                work / f'random_{seed:02d}.log') for seed in seeds]


def simulate(run, timeout):
    start = time.time()
    with open(run.log, 'w') as log:
        log.write(shlex.join(run.command) + '\n')
        log.flush()
        try:
            done = subprocess.run(run.command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            status = done.returncode
        except subprocess.TimeoutExpired:
            status = None
    run.seconds = time.time() - start
    return status


def read_figures(run, text):
    run.found = dict(FIGURE.findall(text))
    reads = READS.search(text)
    run.reads = (int(reads[1]), int(reads[2]), int(reads[3])) if reads else None
    far_sides = FAR_SIDES.search(text)
    run.far_sides = tuple(int(far_sides[i]) for i in range(1, 5)) if far_sides else None


def judge(run, status, period, timeout):
    """The reason why a run does not pass, or '' when it passes."""
    text = run.log.read_text(errors='replace')
    read_figures(run, text)
    summary = SUMMARY.search(text)
    difference = DIFFERENCE.search(text)
    invariant = INVARIANT.search(text)
    if status is None:
        return f'no end after {timeout} s'
    if difference:
        return f'{difference[1]} differs at {difference[2]} ns: reference {difference[3]}, candidate {difference[4]}'
    if invariant:
        return invariant[1]
    crossing = CROSSING.search(text)
    if crossing:
        return crossing[1]
    if not summary or not run.reads or not run.far_sides:
        return 'no lockstep summary, so the lockstep wrapper was not the design or the run was cut short'
    if int(summary[3]) > 0:
        return f'{summary[3]} mismatches'
    if int(summary[1]) == 0 or int(summary[2]) == 0:
        return 'no clock edge compared'
    checked, requested, stale = run.reads
    if stale > 0:
        return f'{stale} context reads with stale estimates'
    if requested > 0 and checked == 0:
        return f'{requested} context reads requested and none checked'
    started = dict(STARTED.findall(text))
    for test in run.tests:
        if test not in started:
            return f'test {test} did not start'
        if abs(float(started[test]) - period) > 0.0005:
            return f'test {test} ran at {started[test]} ns'
    if 'BENCH FAIL' in text or not re.search(r'^BENCH PASS$', text, re.M):
        failure = re.search(r'^.*BENCH FAIL.*$', text, re.M)
        return failure[0] if failure else 'no BENCH PASS'
    for figure in run.figures:
        if figure not in run.found:
            return f'no FIGURE {figure}'
    if status != 0:
        return f'exit status {status}'
    return ''


def judge_invariant_fault(run, status, period, timeout):
    """A fault run passes when the invariant fails while every output matches and the bench passes."""
    text = run.log.read_text(errors='replace')
    read_figures(run, text)
    summary = SUMMARY.search(text)
    difference = DIFFERENCE.search(text)
    invariant = INVARIANT.search(text)
    if status is None:
        return f'no end after {timeout} s'
    if difference:
        return f'{difference[1]} differs at {difference[2]} ns, so the outputs do not match'
    if not invariant:
        return 'the invariant did not fail'
    if not summary or not run.reads:
        return 'no lockstep summary, so the run was cut short'
    if int(summary[3]) > 0 or int(summary[1]) == 0 or int(summary[2]) == 0:
        return f'{summary[3]} mismatches at {summary[1]} clk_core and {summary[2]} clk_link edges'
    if run.reads[2] == 0:
        return 'the invariant failed, but the summary counts no read with stale estimates'
    started = dict(STARTED.findall(text))
    for test in run.tests:
        if abs(float(started.get(test, -1.0)) - period) > 0.0005:
            return f'test {test} did not start at {period} ns'
    if 'BENCH FAIL' in text or not re.search(r'^BENCH PASS$', text, re.M):
        return 'the bench did not pass, so the invariant is not the only failure'
    if status == 0:
        return 'the run passed although the invariant failed'
    return ''


def judge_crossing_fault(run, status, timeout):
    """A fault run passes when a far side takes an entry during a reset while every output matches."""
    text = run.log.read_text(errors='replace')
    read_figures(run, text)
    summary = SUMMARY.search(text)
    difference = DIFFERENCE.search(text)
    crossing = CROSSING.search(text)
    if status is None:
        return f'no end after {timeout} s'
    if difference:
        return f'{difference[1]} differs at {difference[2]} ns, so the outputs do not match'
    if not crossing:
        return 'no far side took an entry during a reset'
    if not summary or not run.far_sides:
        return 'no lockstep summary, so the run was cut short'
    if int(summary[3]) > 0:
        return f'{summary[3]} mismatches'
    if run.far_sides[3] == 0:
        return 'a crossing error was printed, but the summary counts no entry taken'
    if status == 0:
        return 'the run passed although a far side took an entry'
    return ''


def judge_fault(run, status, port, timeout):
    """A fault run passes when the lockstep fails and its first difference is at the given port."""
    text = run.log.read_text(errors='replace')
    read_figures(run, text)
    difference = DIFFERENCE.search(text)
    if status is None:
        return f'no end after {timeout} s'
    if not difference:
        return 'the lockstep found no difference'
    if difference[1] != port:
        return f'the first difference is at {difference[1]}, not at {port}'
    if status == 0:
        return 'the run passed although the lockstep found a difference'
    return ''


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--work', required=True, type=Path)
    parser.add_argument('--design', required=True, help='design description whose bench lists the locked runs')
    parser.add_argument('--locked', required=True, help='command of the locked bench, without plusargs')
    parser.add_argument('--random', required=True, help='command of the random bench, without plusargs')
    parser.add_argument('--seeds', nargs='*', type=int, default=[])
    parser.add_argument('--scenarios', nargs='*', default=[], help='tests of the locked bench run on their own')
    parser.add_argument('--figures', nargs='*', default=[],
                        help='TEST:NAME, a FIGURE that the run of that scenario must print')
    parser.add_argument('--period', required=True, type=float)
    parser.add_argument('--timeout', type=int, default=120)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--only', nargs='*', help='log names of the runs to make, such as locked_01')
    parser.add_argument('--expect-port', help='the runs must fail, first at this port')
    parser.add_argument('--expect-invariant', action='store_true',
                        help='the runs must fail on the context invariant alone')
    parser.add_argument('--expect-crossing', action='store_true',
                        help='the runs must fail on a far side that takes an entry during a reset')
    parser.add_argument('--title', default='lp-lockstep')
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    figures = {}
    for item in args.figures:
        test, _, name = item.partition(':')
        figures.setdefault(test, []).append(name)
    runs = locked_runs(args.design, shlex.split(args.locked), args.period, args.work)
    runs += scenario_runs(args.scenarios, figures, shlex.split(args.locked), args.period, args.work)
    runs += random_runs(args.seeds, shlex.split(args.random), args.period, args.work)
    if args.only:
        runs = [run for run in runs if run.log.stem in args.only]
    if not runs:
        sys.exit(f'{args.title}: no runs')

    start = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        statuses = list(pool.map(lambda run: simulate(run, args.timeout), runs))

    failed = 0
    for run, status in zip(runs, statuses):
        if args.expect_port:
            run.reason = judge_fault(run, status, args.expect_port, args.timeout)
        elif args.expect_invariant:
            run.reason = judge_invariant_fault(run, status, args.period, args.timeout)
        elif args.expect_crossing:
            run.reason = judge_crossing_fault(run, status, args.timeout)
        else:
            run.reason = judge(run, status, args.period, args.timeout)
        shown = ''.join(f', {name} {run.found[name]}' for name in run.figures if name in run.found)
        if run.reads:
            shown = f', {run.reads[0]} context reads checked' + shown
        if run.far_sides:
            shown += f', {run.far_sides[0]}+{run.far_sides[1]} resets at the far sides'
        if run.reason:
            failed += 1
            print(f'FAIL  {run.name} ({run.seconds:.0f} s{shown}): {run.reason}, see {run.log}')
        elif args.expect_port:
            difference = DIFFERENCE.search(run.log.read_text(errors='replace'))
            print(f'PASS  {run.name} ({run.seconds:.0f} s): the lockstep fails at {difference[1]}, '
                  f'{difference[2]} ns, as it must')
        elif args.expect_invariant:
            invariant = INVARIANT.search(run.log.read_text(errors='replace'))
            print(f'PASS  {run.name} ({run.seconds:.0f} s{shown}): the invariant fails with the outputs equal, '
                  f'as it must, first: {invariant[1]}')
        elif args.expect_crossing:
            crossing = CROSSING.search(run.log.read_text(errors='replace'))
            print(f'PASS  {run.name} ({run.seconds:.0f} s): a far side takes an entry with the outputs equal, '
                  f'as it must, first: {crossing[1]}')
        else:
            print(f'PASS  {run.name} ({run.seconds:.0f} s{shown})')

    checked = sum(run.reads[0] for run in runs if run.reads)
    resets = sum(run.far_sides[0] + run.far_sides[1] for run in runs if run.far_sides)
    blocked = sum(run.far_sides[2] for run in runs if run.far_sides)
    figures_shown = ''.join(f', {name} {run.found[name]} ({run.tests[0]})' for run in runs for name in run.figures
                            if name in run.found)
    print(f'{args.title}: {len(runs)} runs, {len(runs) - failed} passed, {failed} failed, '
          f'{checked} context reads checked, {resets} resets with {blocked} blocked far-side edges checked'
          f'{figures_shown}, {time.time() - start:.0f} s on {args.jobs} jobs')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
