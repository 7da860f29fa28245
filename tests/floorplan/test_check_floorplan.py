#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

SCRIPTS = os.path.join(os.path.dirname(__file__), '..', '..', 'scripts')
CHECKER = os.path.join(SCRIPTS, 'check_floorplan.py')
sys.path.insert(0, SCRIPTS)
import check_floorplan as check

COMPONENT = re.compile(r'^(\s*- (\S+) \S+ (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \) )(\S+)( ;)',
                       re.M)


def run(def_file, args, extra=()):
    command = [sys.executable, CHECKER, '--def', def_file, '--netlist', args.netlist, '--lef', *args.lef]
    result = subprocess.run(command + check.layout_arguments(args) + list(extra), capture_output=True, text=True)
    return result.returncode, result.stdout


def write(args, name, text):
    path = os.path.join(args.work, name)
    with open(path, 'w') as handle:
        handle.write(text)
    return path


def move_components(text, moves):
    def place(match):
        name = check.unescape(match.group(2))
        if name not in moves:
            return match.group(0)
        x, y, orient = moves[name]
        return f'{match.group(1)}{x} {y}{match.group(5)}{orient or match.group(6)}{match.group(7)}'
    return COMPONENT.sub(place, text)


def clock_row_cases(args, text, good_output):
    # CLOCK ROW AND ITS CELLS
    masters = check.read_lef(args.lef)
    design = check.read_def(args.def_file)
    found = [index for index, name in enumerate(design['row_names']) if check.matches(name, args.clock_rows)]
    if not found:
        sys.exit(f'the layout has no row named {" or ".join(args.clock_rows)}')
    row_name = design['row_names'][found[0]]
    x0, y0, x1 = design['rows'][found[0]]
    row_line = re.search(rf'^ROW {re.escape(row_name)} \S+ (-?\d+) (-?\d+) (\S+) ', text, re.M)
    in_row = {name: (x, y, orient) for name, (master, x, y, orient) in design['components'].items()
              if masters[master]['class'] != 'BLOCK' and y == y0 and x0 <= x < x1}
    clock_faults = ('FAIL clock rows', 'FAIL keep-outs', 'FAIL rows beside macros', 'FAIL placement blockages')
    results = [('good layout passes the clock rows',
                not [line for line in good_output.splitlines() if line.startswith(clock_faults)])]

    # CELL OF ANOTHER NAME IN THE CLOCK ROW
    stray = next((name for name, (master, *_) in design['components'].items()
                  if master.startswith('INVx1_') and name not in in_row
                  and not check.matches(name, args.clock_row_cells)), None)
    if stray is None:
        sys.exit('the layout has no INVx1 cell to move into the clock row')
    width = round(masters[design['components'][stray][0]]['size'][0] * design['dbu'])
    bad_def = write(args, 'clock_row_stray.def',
                    move_components(text, {stray: (x1 - width, y0, row_line.group(3))}))
    status, output = run(bad_def, args)
    named = [line for line in output.splitlines() if line.startswith('FAIL clock rows') and stray in line]
    results.append(('cell of another name in the clock row fails the check and is named', status == 1 and len(named) == 1))

    # CLOCK ROW MOVED OUT OF REACH
    # The row and its cells move west on whole sites until the row ends 5 um beyond the reach from the
    # column of the outermost east macro, whose clock it carries.
    dbu = design['dbu']
    step = int(re.search(rf'^ROW {re.escape(row_name)} .* STEP (\d+) ', text, re.M).group(1))
    outer = next((name for name in design['components'] if check.matches(name, [args.east_group[-1]])), None)
    if outer is None:
        sys.exit(f'the layout has no macro {args.east_group[-1]}')
    column_x0 = round((check.box(design, masters, outer)[0] - check.KEEP_OUT_UM) * dbu)
    limit_x1 = column_x0 - round((args.clock_row_reach + 5) * dbu)
    shift = max(0, x1 - limit_x1 + step - 1) // step * step
    moved = text.replace(row_line.group(0), row_line.group(0).replace(f' {x0} {y0} ', f' {x0 - shift} {y0} ', 1), 1)
    moved = move_components(moved, {name: (x - shift, y, None) for name, (x, y, _) in in_row.items()})
    status, output = run(write(args, 'clock_row_moved.def', moved), args)
    beyond = [line for line in output.splitlines() if line.startswith('FAIL clock rows') and 'beyond the reach' in line]
    results.append(('clock row moved beyond its reach fails the check', status == 1 and len(beyond) == 1))

    # BLOCKAGE PIECE NEXT TO THE CLOCK ROW DROPPED
    # Until the tree step the piece also covers the row's last sites, kept for the clock buffer.
    top = y0 + round(check.ROW_HEIGHT_UM * design["dbu"])
    piece = next((match for match in re.finditer(rf'^\s*- PLACEMENT RECT \( (-?\d+) {y0} \) \( -?\d+ {top} \) ;\n',
                                                 text, re.M) if x0 < int(match.group(1)) <= x1), None)
    if not piece:
        sys.exit(f'the layout has no blockage piece east of {row_name}')
    count = int(re.search(r'^BLOCKAGES (\d+) ;', text, re.M).group(1))
    opened = text.replace(piece.group(0), '', 1).replace(f'BLOCKAGES {count} ;', f'BLOCKAGES {count - 1} ;', 1)
    status, output = run(write(args, 'clock_row_open.def', opened), args)
    results.append(('blockage piece next to the clock row dropped fails the check',
                    status == 1 and any(line.startswith('FAIL placement blockages') for line in output.splitlines())))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--spares', help='spare flops, as for the check')
    parser.add_argument('--spare-def', help='a layout after the tree, which has the spare flops')
    parser.add_argument('--turn', metavar='PATTERN', help='macro to turn, by default the first of the east group')
    check.add_layout_options(parser)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # GOOD LAYOUT
    status, output = run(args.def_file, args)
    good_orientation = [line for line in output.splitlines() if line.startswith('FAIL macro orientation')]

    # ONE MACRO TURNED BY 90 DEGREES
    # The east group stands upright, so its first macro is the default.
    with open(args.def_file) as handle:
        text = handle.read()
    pattern = args.turn or args.east_group[0]
    upright = next((match for match in re.finditer(
        rf'^(\s*- (\S+) {re.escape(args.macro_master)} \+ FIXED \( -?\d+ -?\d+ \)) N ;', text, re.M)
        if check.matches(check.unescape(match.group(2)), [pattern])), None)
    if upright is None:
        sys.exit(f'the layout has no upright {pattern} of {args.macro_master} to turn')
    turned_name = check.unescape(upright.group(2))
    bad_def = write(args, 'turned_macro.def', text[:upright.start()] + upright.group(1) + ' E ;' + text[upright.end():])
    bad_status, bad_output = run(bad_def, args)
    caught = [line for line in bad_output.splitlines()
              if re.match(rf'FAIL macro orientation: {re.escape(turned_name)} is E', line)]

    results = [
        ('good layout has no orientation fault', not good_orientation),
        ('turned macro fails the check', bad_status == 1),
        ('turned macro is named', len(caught) == 1),
    ]
    if args.clock_rows:
        results += clock_row_cases(args, text, output)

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
        bad_def = write(args, 'loose_spare.def', loose)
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
