#!/usr/bin/env python3
"""Times each step of a make run logged by scripts/timed_make.sh.

    python3 scripts/stage_times.py build/make-signoff.log [OUT.rst]

A step starts at a command line of make's that runs OpenROAD, Yosys, the
signoff command, KLayout or one of the project's scripts, and ends where the
next one starts or where the run ends. A step is named by the log that it
writes, or else by its script or tool. Lines are 'HH:MM:SS text'; a time earlier than the one before
counts as the next day. The first line must be the 'start' line and the last
the 'rc' line of timed_make.sh. Any line without a time, or a log without
steps, fails the script.
"""
import re
import sys

TIME = re.compile(r'^(\d\d):(\d\d):(\d\d) (.*)$')
START = re.compile(r'^start (\S+) commit ([0-9a-f]{40})$')
END = re.compile(r'^rc (\d+) end (\S+)$')
# A command line of a step: leading variable settings, then a tool.
COMMAND = re.compile(r'^([A-Z_]+=("[^"]*"|\S*) )*(timeout \d+ )?(?P<tool>openroad|yosys|signoff run|\S*klayout|python3 \S*scripts/\S+\.py|\S*scripts/\S+\.sh)\b')
LOG = re.compile(r'(?:-log|-l) \S*?([^/\s]+)\.log\b')


def fail(message):
    print(f'stage_times: {message}', file=sys.stderr)
    sys.exit(1)


def step_name(text):
    """The step that a line starts, or None for any other line."""
    match = COMMAND.match(text.lstrip())
    if not match:
        return None
    log = LOG.search(text)
    if log:
        return log.group(1)
    tool = match.group('tool')
    script = re.search(r'scripts/(\S+)\.(?:py|sh)', tool)
    return script.group(1) if script else tool


def main():
    if len(sys.argv) not in (2, 3):
        fail('usage: stage_times.py LOG [OUT]')
    lines = open(sys.argv[1], encoding='utf-8', errors='replace').read().splitlines()
    if not lines or not START.match(lines[0]):
        fail('the first line is not the start line of timed_make.sh')
    start = START.match(lines[0])
    end = END.match(lines[-1]) if len(lines) > 1 else None
    steps = []
    day = 0
    last = None
    for number, line in enumerate(lines[1:-1] if end else lines[1:], start=2):
        match = TIME.match(line)
        if not match:
            fail(f'line {number} has no time: {line[:80]!r}')
        seconds = int(match.group(1)) * 3600 + int(match.group(2)) * 60 + int(match.group(3))
        if last is not None and seconds + day < last:
            day += 86400
        seconds += day
        last = seconds
        name = step_name(match.group(4))
        if name:
            steps.append([name, seconds, None])
    if not steps:
        fail('no steps found')
    if end:
        clock = re.match(r'^\d{4}-\d\d-\d\dT(\d\d):(\d\d):(\d\d)Z$', end.group(2))
        if not clock:
            fail(f'unparsed end time: {end.group(2)!r}')
        seconds = int(clock.group(1)) * 3600 + int(clock.group(2)) * 60 + int(clock.group(3)) + day
        if seconds < last:
            seconds += 86400
        last = seconds
    for step, following in zip(steps, steps[1:]):
        step[2] = following[1] - step[1]
    # The last step ends with the run, or at the last timed line of a run
    # without its end line.
    steps[-1][2] = last - steps[-1][1]
    status = f'exit status {end.group(1)}, ended {end.group(2)}' if end else 'no end line: the run was stopped or is still going'
    out = [f'make run from {start.group(1)} at commit {start.group(2)[:7]}; {status}', '',
           f'{"Step":32s} {"Start (UTC)":>11s} {"Minutes":>8s}']
    for name, seconds, duration in steps:
        clock = seconds % 86400
        out.append(f'{name:32s} {clock // 3600:02d}:{clock % 3600 // 60:02d}:{clock % 60:02d}   {duration / 60:8.1f}')
    total = last - steps[0][1]
    out.append(f'{"total":32s} {"":11s} {total / 60:8.1f}')
    text = '\n'.join(out) + '\n'
    if len(sys.argv) == 3:
        with open(sys.argv[2], 'w') as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == '__main__':
    main()
