#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CHECKER = os.path.join(os.path.dirname(__file__), '..', '..', 'scripts', 'check_floorplan.py')


def run(def_file, args, extra=()):
    command = [sys.executable, CHECKER, '--def', def_file, '--netlist', args.netlist, '--lef', *args.lef]
    result = subprocess.run(command + list(extra), capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--spares', help='spare flops, as for the check')
    parser.add_argument('--spare-def', help='a layout after the tree, which has the spare flops')
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # GOOD LAYOUT
    status, output = run(args.def_file, args)
    good_orientation = [line for line in output.splitlines() if line.startswith('FAIL macro orientation')]

    # ONE MACRO TURNED BY 90 DEGREES
    with open(args.def_file) as handle:
        text = handle.read()
    turned, count = re.subn(r'(- \S*factor_sram1\S* fakeram_256x128 \+ FIXED \( -?\d+ -?\d+ \)) N ;',
                            r'\1 E ;', text, count=1)
    if count != 1:
        sys.exit('the layout has no upright u_factor_sram1 to turn')
    bad_def = os.path.join(args.work, 'turned_macro.def')
    with open(bad_def, 'w') as handle:
        handle.write(turned)
    bad_status, bad_output = run(bad_def, args)
    caught = [line for line in bad_output.splitlines() if re.match(r'FAIL macro orientation: \S*factor_sram1\S* is E', line)]

    results = [
        ('good layout has no orientation fault', not good_orientation),
        ('turned macro fails the check', bad_status == 1),
        ('turned macro is named', len(caught) == 1),
    ]

    # ONE SPARE FLOP WITH ITS SCAN INPUT ON scan_en
    # Spare flops are made after the tree, so this case takes a later layout (--spare-def).
    if args.spares:
        spare_command = ['--spares', args.spares, '--chains-only']
        status, output = run(args.spare_def, args, spare_command)
        with open(args.spare_def) as handle:
            text = handle.read()
        good_spares = [line for line in output.splitlines() if line.startswith('PASS spare flops')]
        pattern = re.escape(args.spares).replace(r'\*', r'\S*')
        pin = re.search(r'\( (' + pattern + r') SI \)', text)
        if not pin:
            sys.exit('the layout has no spare flop to rewire')
        loose = text.replace(pin.group(0), '', 1)
        loose, count = re.subn(r'(\n\s*- scan_en \( PIN scan_en \))', r'\1 ' + pin.group(0).replace('\\', '\\\\'), loose, count=1)
        if count != 1:
            sys.exit('the layout has no scan_en net to rewire a spare flop to')
        bad_def = os.path.join(args.work, 'loose_spare.def')
        with open(bad_def, 'w') as handle:
            handle.write(loose)
        bad_status, bad_output = run(bad_def, args, spare_command)
        results += [
            ('good layout passes the spare flops', len(good_spares) == 1),
            ('spare flop on scan_en fails the check', bad_status == 1
             and any(line.startswith('FAIL spare flops') for line in bad_output.splitlines())),
        ]
    for name, ok in results:
        print(f'{"PASS" if ok else "FAIL"} {name}')
    failed = sum(not ok for _, ok in results)
    print(f'{len(results) - failed} passed, {failed} failed')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
