#!/usr/bin/env python3
"""Test of scripts/poison_hold_losses.py on small tables made here, and of the format of a committed table.

The script must list an endpoint that lost hold and lies under the aim with its loss rounded up, leave out one that
gained or stays above the aim, and fail on a missing table, a table without hold rows and an endpoint that only the
poison revision times. The committed table (argument) must have an endpoint and a whole, non-negative extra on each
line that is not a comment.

    hold_losses_test.py [COMMITTED_TABLE]
"""
import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts', 'poison_hold_losses.py')
failures = []


def table(root, mode, corner, rows):
    folder = os.path.join(root, 'timing', mode, corner)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, 'sta.tsv'), 'w') as out:
        out.write('clock\tcore_clk\t0.833000\t\tcore_clk\n')
        for endpoint, slack_ns in rows:
            out.write(f'slack\tmin\thold\t0\t{slack_ns:.6f}\t{endpoint}\tstart\n')


def run(base, poison):
    return subprocess.run([sys.executable, SCRIPT, base, poison, '--modes', 'func', '--corners', 'SS,FF'],
                          capture_output=True, text=True)


def expect(condition, what):
    print(('PASS ' if condition else 'FAIL ') + what)
    if not condition:
        failures.append(what)


with tempfile.TemporaryDirectory() as root:
    base, poison = os.path.join(root, 'base'), os.path.join(root, 'poison')
    # a/SI loses 6.27 ps at FF to 5.58; b/D gains; c/D loses 1 ps but stays above 9 ps
    for corner, rows_base, rows_poison in (
            ('SS', [('a/SI', 0.020), ('b/D', 0.012), ('c/D', 0.030)],
                   [('a/SI', 0.019), ('b/D', 0.013), ('c/D', 0.029)]),
            ('FF', [('a/SI', 0.01185), ('b/D', 0.007), ('c/D', 0.011)],
                   [('a/SI', 0.00558), ('b/D', 0.008), ('c/D', 0.010)])):
        table(base, 'func', corner, rows_base)
        table(poison, 'func', corner, rows_poison)
    result = run(base, poison)
    lines = [line for line in result.stdout.splitlines() if not line.startswith('#')]
    expect(result.returncode == 0, 'the script runs on good tables')
    expect(lines == ['a/SI\t7\tfunc\tFF\t11.85\t5.58'], f'only a/SI is listed, with 7 ps: {lines}')

    table(poison, 'func', 'FF', [('a/SI', 0.00558), ('b/D', 0.008), ('c/D', 0.010), ('d/D', 0.001)])
    expect(run(base, poison).returncode != 0, 'an endpoint that only the poison revision times fails')

    table(poison, 'func', 'FF', [])
    expect(run(base, poison).returncode != 0, 'a table without hold rows fails')

    os.remove(os.path.join(poison, 'timing', 'func', 'FF', 'sta.tsv'))
    expect(run(base, poison).returncode != 0, 'a missing table fails')

if len(sys.argv) > 1:
    entries = 0
    bad = []
    with open(sys.argv[1]) as committed:
        for line in committed:
            if not line.strip() or line.startswith('#'):
                continue
            fields = line.rstrip('\n').split('\t')
            entries += 1
            if len(fields) < 2 or not fields[0] or not fields[1].isdigit():
                bad.append(line.strip())
    expect(not bad and entries > 0, f'{sys.argv[1]}: {entries} entries, unreadable: {bad}')

if failures:
    print(f'hold_losses_test: {len(failures)} failed')
    sys.exit(1)
print('hold_losses_test: passed')
