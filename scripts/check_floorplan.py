#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys

# TARGETS
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 0.5
ASPECT = (4.0, 5.0)
ROUTING_LAYERS = ('M1', 'M7')
# Repair may put clock inverters (CKINV) and delay cells (HB) on a chain as well as plain buffers.
BUFFER = re.compile(r'(CK)?(BUF|INV)|HB[0-9]')
SUPPLY_PIN_LAYERS = {'M8', 'M9'}
LEGAL_ORIENTATIONS = {'N', 'S', 'FN', 'FS'}  # R0, R180, MY, MX
MACRO_MASTER = 'fakeram_256x128'
MACRO_COUNT = 6
MACRO_CLOCK_PIN = 'clk'
WEST_GROUP = ('*factor_sram0*', '*factor_sram2*', '*extra_sram0*')
EAST_GROUP = ('*factor_sram1*', '*factor_sram3*', '*extra_sram1*')
KEEP_OUT_UM = 1.0
ROW_HEIGHT_UM = 0.27
CHAIN_CLOCKS = ['clk'] * 15 + ['pclk']
SYNCHRONIZER = re.compile(r'(^|\.)[^.]*sync[^.]*\.stage[12]')
FIRST_STAGE = re.compile(r'(^|\.)[^.]*sync[^.]*\.stage1')
PIN_SIDES = {
    'bottom': ['logit_*', 'hvec_*'],
    'top': ['wr_*', 'tok_*', 'psel', 'penable', 'pwrite', 'paddr*', 'pwdata*', 'prdata*', 'pready',
            'pslverr', 'presetn'],
    'left': ['clk', 'pclk', 'rst_n', 'scan_en', 'scan_in*', 'scan_out*'],
}
BUS_HALVES = [('logit_data', 32), ('wr_data', 128)]


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f'{"PASS" if ok else "FAIL"} {name}: {detail}')
        if not ok:
            self.failed += 1


def unescape(name):
    return name.replace('\\', '')


def matches(name, patterns):
    # Only * and ? are wildcards, so that bus and generate indices such as g_port[2] read literally.
    return any(re.fullmatch('.*'.join('.'.join(re.escape(part) for part in piece.split('?'))
                                      for piece in pattern.split('*')), name) for pattern in patterns)


def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    master = {'size': None, 'class': None, 'pins': {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == 'SIZE':
                    master['size'] = (float(words[1]), float(words[3]))
                elif words[0] == 'CLASS' and pin is None:
                    master['class'] = ' '.join(words[1:]).rstrip(' ;')
                elif words[0] == 'PIN':
                    pin = words[1]
                elif words[0] == 'DIRECTION' and pin is not None:
                    master['pins'][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_def(path):
    design = {'components': {}, 'pins': {}, 'nets': {}, 'rows': [], 'row_names': [], 'blockages': []}
    with open(path) as handle:
        text = handle.read()
    design['dbu'] = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    design['die'] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r'^ROW (\S+) \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups()[1:])
        design['rows'].append((x, y, x + count * step))
        design['row_names'].append(row.group(1))

    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S).group(1)
    for entry in section.split(';'):
        match = re.search(r'-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)',
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design['components'][unescape(name)] = (master, int(x), int(y), orient)

    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.M | re.S).group(1)
    for entry in re.split(r'\n\s*- ', section):
        name = entry.split()[0] if entry.split() else None
        shapes = re.findall(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry)
        place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', entry)
        if name and place and shapes:
            x, y = int(place.group(1)), int(place.group(2))
            bbox = (min(x + int(s[1]) for s in shapes), min(y + int(s[2]) for s in shapes),
                    max(x + int(s[3]) for s in shapes), max(y + int(s[4]) for s in shapes))
            design['pins'][unescape(name)] = ({s[0] for s in shapes}, x, y, bbox)

    section = re.search(r'^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES', text, re.M | re.S)
    if section:
        for block in re.finditer(r'- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', section.group(1)):
            design['blockages'].append(tuple(int(value) for value in block.groups()))

    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S).group(1)
    for entry in re.split(r';\s*\n', section):
        match = re.match(r'\s*-\s+(\S+)', entry)
        if match:
            # The connections come ahead of the first '+'; a routed DEF's wires follow it.
            terms = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', entry.split(' + ', 1)[0].split('\n+', 1)[0])
            design['nets'][unescape(match.group(1))] = [(unescape(a), b) for a, b in terms]
    return design


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$', line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def synthesized_area(netlist, masters):
    area = 0.0
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r'\s*(\w+)\s+\\?\S+\s*\(', line)
            if match and match.group(1) in masters and masters[match.group(1)]['class'] != 'BLOCK':
                width, height = masters[match.group(1)]['size']
                area += width * height
    return area


def box(design, masters, name):
    master, x, y, orient = design['components'][name]
    width, height = masters[master]['size']
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    dbu = design['dbu']
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(report, design, masters, netlist, target=UTILIZATION_PCT, given_core=None):
    dbu = design['dbu']
    # Unless the floorplan's core is given, it is taken as the box of the rows and the macros, which
    # then sit flush with its ends.
    rows = design['rows']
    macros = [box(design, masters, n) for n, (m, *_) in design['components'].items() if masters[m]['class'] == 'BLOCK']
    core = tuple(given_core) if given_core else (
        min([r[0] / dbu for r in rows] + [m[0] for m in macros]), min(r[1] for r in rows) / dbu,
        max([r[2] / dbu for r in rows] + [m[2] for m in macros]), max(r[1] for r in rows) / dbu + ROW_HEIGHT_UM)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(masters[m]['size'][0] * masters[m]['size'][1]
                     for m, *_ in design['components'].values() if masters[m]['class'] == 'BLOCK')
    cell_area = synthesized_area(netlist, masters)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    report.check('utilization', abs(utilization - target) <= UTILIZATION_TOLERANCE_PCT,
                 f'{utilization:.2f}% at the start ({cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of '
                 f'macros in {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um), target {target}%')
    x0, y0, x1, y1 = design['die']
    aspect = (x1 - x0) / (y1 - y0)
    report.check('aspect', ASPECT[0] <= aspect <= ASPECT[1],
                 f'die {(x1 - x0) / dbu:.2f} x {(y1 - y0) / dbu:.2f} um, {aspect:.2f}:1, target {ASPECT[0]} to {ASPECT[1]}')
    return core


def check_macros(report, design, masters, core, master=MACRO_MASTER, count=MACRO_COUNT,
                 west_group=WEST_GROUP, east_group=EAST_GROUP):
    macros = sorted(n for n, (m, *_) in design['components'].items() if m == master)
    report.check('macro count', len(macros) == count, f'{len(macros)} instances of {master}')
    for name in macros:
        orient = design['components'][name][3]
        report.check('macro orientation', orient in LEGAL_ORIENTATIONS, f'{name} is {orient}')
    center = (core[0] + core[2]) / 2
    for patterns, side, orient in ((west_group, 'west', 'FN'), (east_group, 'east', 'N')):
        for pattern in patterns:
            found = [n for n in macros if fnmatch.fnmatch(n, pattern)]
            if len(found) != 1:
                report.check('macro group', False, f'{pattern} matches {len(found)} macros')
                continue
            name = found[0]
            x0, _, x1, _ = box(design, masters, name)
            placed = x1 < center if side == 'west' else x0 > center
            pins = 'east' if design['components'][name][3] == 'FN' else 'west' \
                if design['components'][name][3] == 'N' else 'neither way'
            report.check('macro group', placed and design['components'][name][3] == orient,
                         f'{name} at x {x0:.2f} to {x1:.2f} on the {side} side, pins facing {pins}')
    return macros


def uncovered(region, covers):
    pieces = [region]
    for cover in covers:
        remaining = []
        for piece in pieces:
            if not overlaps(piece, cover):
                remaining.append(piece)
                continue
            if piece[0] < cover[0]:
                remaining.append((piece[0], piece[1], cover[0], piece[3]))
            if cover[2] < piece[2]:
                remaining.append((cover[2], piece[1], piece[2], piece[3]))
            left, right = max(piece[0], cover[0]), min(piece[2], cover[2])
            if piece[1] < cover[1]:
                remaining.append((left, piece[1], right, cover[1]))
            if cover[3] < piece[3]:
                remaining.append((left, cover[3], right, piece[3]))
        pieces = remaining
    return pieces


def check_clock_rows(report, design, masters, macros, core, row_patterns, cell_patterns, reach=0.0):
    dbu = design['dbu']
    halos, columns = {}, {}
    for name in macros:
        x0, y0, x1, y1 = box(design, masters, name)
        halos[name] = (x0 - KEEP_OUT_UM, y0 - KEEP_OUT_UM, x1 + KEEP_OUT_UM, y1 + KEEP_OUT_UM)
        columns[name] = (x0 - KEEP_OUT_UM, core[1], x1 + KEEP_OUT_UM, core[3])

    # CLOCK DRIVERS OF THE MACROS
    clocked = {}
    for terms in design['nets'].values():
        sinks = [component for component, pin in terms if pin == MACRO_CLOCK_PIN and component in halos]
        for component, pin in terms:
            if sinks and component != 'PIN' \
                    and masters[design['components'][component][0]]['pins'].get(pin) == 'OUTPUT':
                clocked[component] = sinks[0]

    # ROWS AND THEIR CELLS
    # A clock row is accepted when it stays clear of every macro's halo, carries the clock of one
    # macro and comes within the reach of that macro's column. Only its cells of the listed names are
    # exempt, and only from the keep-outs of the columns that the row stands in. Any other cell in the
    # row fails here and counts as an intruder.
    accepted_rows, allowed_cells = {}, {}
    found = [(index, name) for index, name in enumerate(design['row_names']) if matches(name, row_patterns)]
    if not found:
        report.check('clock rows', False, f'no row named {" or ".join(row_patterns)}')
    for index, name in found:
        x0, y0, x1 = design['rows'][index]
        row = (x0 / dbu, y0 / dbu, x1 / dbu, y0 / dbu + ROW_HEIGHT_UM)
        cells = []
        for cell, (master, x, y, _) in design['components'].items():
            if masters[master]['class'] == 'BLOCK':
                continue
            if y == y0 and x0 <= x and x + round(masters[master]['size'][0] * dbu) <= x1:
                cells.append(cell)
        faults = [f'inside the halo of {macro}' for macro, halo in sorted(halos.items()) if overlaps(row, halo)]
        carried = sorted({clocked[cell] for cell in cells if cell in clocked})
        if len(carried) != 1:
            faults.append(f'carries the clock of {len(carried)} macros')
        else:
            column = columns[carried[0]]
            gap = max(column[0] - row[2], row[0] - column[2], 0.0)
            if gap > reach:
                faults.append(f'{gap:.2f} um from the column of {carried[0]}, beyond the reach of {reach:g} um')
        where = f'{name} at x {row[0]:.2f} to {row[2]:.2f}, y {row[1]:.2f}'
        if faults:
            report.check('clock rows', False, f'{where}: {", ".join(faults)}')
            continue
        hosts = {macro for macro, column in columns.items() if overlaps(row, column)} | {carried[0]}
        listed = sorted(cell for cell in cells if matches(cell, cell_patterns))
        # Only the stretch from the first listed cell to the row's end may be left open.
        accepted_rows[index] = (hosts, min((design['components'][cell][1] for cell in listed), default=x1))
        allowed_cells.update((cell, hosts) for cell in listed)
        strays = sorted(set(cells) - set(listed))
        report.check('clock rows', not strays, f'{where} clocks {carried[0]} with {", ".join(listed)}'
                     + (f', and {len(strays)} cells of other names: {", ".join(strays)}' if strays else ''))
    return accepted_rows, allowed_cells


def check_keep_outs(report, design, masters, macros, core, clock_rows=None):
    dbu = design['dbu']
    accepted_rows, allowed_cells = clock_rows or ({}, {})
    columns = []
    for name in macros:
        x0, y0, x1, y1 = box(design, masters, name)
        columns.append((name, (x0 - KEEP_OUT_UM, core[1], x1 + KEEP_OUT_UM, core[3])))
    intruders = collections.Counter()
    for name, (master, x, y, orient) in design['components'].items():
        if masters[master]['class'] == 'BLOCK':
            continue
        width, height = masters[master]['size']
        cell = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        for macro, column in columns:
            if overlaps(cell, column) and macro not in allowed_cells.get(name, ()):
                intruders[macro] += 1
    report.check('keep-outs', not intruders,
                 f'cells within {KEEP_OUT_UM} um of a macro or above and below it: '
                 + (', '.join(f'{count} at {macro}' for macro, count in intruders.items()) or 'none'))
    rows = [r for index, r in enumerate(design['rows'])
            for macro, column in columns
            if overlaps((r[0] / dbu, r[1] / dbu, r[2] / dbu, r[1] / dbu + ROW_HEIGHT_UM), column)
            and macro not in accepted_rows.get(index, ((),))[0]]
    report.check('rows beside macros', not rows, f'{len(rows)} rows reach into a macro column')
    if clock_rows is not None:
        check_split_blockages(report, design, masters, macros, core, accepted_rows)
        return
    blocked = [name for name, column in columns
               if not any(b[0] / dbu <= column[0] + KEEP_OUT_UM and b[2] / dbu >= column[2] - KEEP_OUT_UM
                          and b[1] / dbu <= core[1] and b[3] / dbu >= core[3] for b in design['blockages'])]
    report.check('placement blockages', not blocked,
                 'every macro column is blocked' if not blocked else f'no full-height blockage over {", ".join(blocked)}')


def check_split_blockages(report, design, masters, macros, core, accepted_rows):
    # With clock rows the blockage of a column may come in pieces. Their union must cover the
    # column with its keep-out, cut to the core, all but the open end of each accepted clock row.
    dbu = design['dbu']
    keep_out = round(KEEP_OUT_UM * dbu)
    bottom, top = round(core[1] * dbu), round(core[3] * dbu)
    open_columns = []
    for name in macros:
        x0, _, x1, _ = (round(value * dbu) for value in box(design, masters, name))
        column = (max(x0 - keep_out, round(core[0] * dbu)), bottom, min(x1 + keep_out, round(core[2] * dbu)), top)
        holes = [(accepted_rows[index][1], y, end, y + round(ROW_HEIGHT_UM * dbu))
                 for index, (x, y, end) in enumerate(design['rows']) if name in accepted_rows.get(index, ((),))[0]]
        gaps = uncovered(column, design['blockages'] + holes)
        if gaps:
            gap = min(gaps)
            open_columns.append(f'{name} open at x {gap[0] / dbu:.3f} to {gap[2] / dbu:.3f}, '
                                f'y {gap[1] / dbu:.3f} to {gap[3] / dbu:.3f}')
    report.check('placement blockages', not open_columns,
                 'every macro column is blocked, the clock rows apart' if not open_columns
                 else '; '.join(open_columns))


def check_pins(report, design, core):
    dbu = design['dbu']
    x0, y0, x1, y1 = design['die']
    sides = {}
    for name, (layers, x, y, bbox) in design['pins'].items():
        sides[name] = ('left' if bbox[0] == x0 else 'right' if bbox[2] == x1
                       else 'bottom' if bbox[1] == y0 else 'top' if bbox[3] == y1 else 'inside')
    for side, patterns in PIN_SIDES.items():
        names = [n for n in design['pins'] if any(fnmatch.fnmatch(re.sub(r'\[\d+\]$', '', n), p) for p in patterns)]
        wrong = [n for n in names if sides[n] != side]
        report.check('pin sides', names and not wrong,
                     f'{len(names)} pins on the {side} edge' + (f', {len(wrong)} elsewhere such as {wrong[0]} on the '
                                                               f'{sides[wrong[0]]}' if wrong else ''))
    for bus, split in BUS_HALVES:
        low = [design['pins'][n][1] / dbu for n in design['pins'] if re.fullmatch(rf'{bus}\[(\d+)\]', n)
               and int(re.search(r'\d+', n[len(bus):]).group()) < split]
        high = [design['pins'][n][1] / dbu for n in design['pins'] if re.fullmatch(rf'{bus}\[(\d+)\]', n)
                and int(re.search(r'\d+', n[len(bus):]).group()) >= split]
        ok = low and high and max(low) < min(high)
        report.check('bus halves', ok, f'{bus}[{split - 1}:0] at x {min(low, default=0):.1f} to {max(low, default=0):.1f}, '
                     f'[{split}+] at x {min(high, default=0):.1f} to {max(high, default=0):.1f}')


def check_layers(report, design, settings):
    low, high = settings.get('MIN_ROUTING_LAYER'), settings.get('MAX_ROUTING_LAYER')
    inside = (low is not None and high is not None
              and int(ROUTING_LAYERS[0][1:]) <= int(low[1:]) <= int(high[1:]) == int(ROUTING_LAYERS[1][1:]))
    report.check('routing layers', inside,
                 f'flow settings {low} to {high}, target within {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}, top {ROUTING_LAYERS[1]}')
    top = int(ROUTING_LAYERS[1][1:])
    signal = [n for n, (layers, *_) in design['pins'].items()
              if n not in ('VDD', 'VSS') and any(int(l[1:]) > top for l in layers if l.startswith('M'))]
    report.check('signal pin layers', not signal, f'{len(signal)} signal pins above {ROUTING_LAYERS[1]}')
    for supply in ('VDD', 'VSS'):
        layers = design['pins'].get(supply, (set(),))[0]
        report.check('supply pin layers', layers and layers <= SUPPLY_PIN_LAYERS,
                     f'{supply} pins on {" ".join(sorted(layers)) or "no layer"}')


def check_chains(report, design, masters, spare_pattern):
    drivers = {}
    pin_net = {}
    for net, terms in design['nets'].items():
        for component, pin in terms:
            pin_net[(component, pin)] = net
            if component == 'PIN':
                continue
            master = design['components'][component][0]
            if masters[master]['pins'].get(pin) == 'OUTPUT':
                drivers[net] = (component, pin)

    def clock_of(component):
        net = pin_net.get((component, 'CLK'))
        for _ in range(64):
            if net is None:
                return None
            ports = [p for c, p in design['nets'][net] if c == 'PIN']
            if ports:
                return ports[0]
            source = drivers.get(net)
            if source is None:
                return None
            master = design['components'][source[0]][0]
            inputs = [p for p, d in masters[master]['pins'].items() if d == 'INPUT' and p in ('A', 'CLK')]
            net = pin_net.get((source[0], inputs[0])) if inputs else None
        return None

    def successors(net, index):
        # Scan-in pins and the chain's scan_out behind the net, through buffers and inverters.
        found, pending, seen = [], [(net, 0)], set()
        while pending:
            net, inverted = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for component, pin in design['nets'][net]:
                if component == 'PIN':
                    if pin == f'scan_out[{index}]':
                        found.append(('PIN', inverted))
                    continue
                master = design['components'][component][0]
                if pin == 'SI':
                    found.append((component, inverted))
                elif pin == 'A' and BUFFER.match(master):
                    pending.append((pin_net.get((component, 'Y')), inverted ^ ('INV' in master)))
        return found

    flops = {n for n, (m, *_) in design['components'].items() if re.match(r'(DFF|SDF)', m)}
    on_chain = {}
    for index, clock in enumerate(CHAIN_CLOCKS):
        net = pin_net.get(('PIN', f'scan_in[{index}]'))
        chain, inversions, ends, fault = [], 0, False, ''
        while len(chain) <= len(flops):
            found = successors(net, index)
            if len(found) != 1:
                fault = f', {len(found)} successors after {chain[-1] if chain else "scan_in"}'
                break
            element, inverted = found[0]
            inversions += inverted
            if element == 'PIN':
                ends = True
                break
            chain.append(element)
            inversions += 1
            net = pin_net.get((element, 'QN'))
        clocks = collections.Counter(clock_of(flop) for flop in chain)
        polarity = 'inverting' if inversions % 2 else 'non-inverting'
        report.check('scan chain', ends and chain and set(clocks) == {clock},
                     f'chain {index}: {len(chain)} flops on {dict(clocks)}, {polarity}, '
                     + ('ends at' if ends else 'does not reach') + f' scan_out[{index}]{fault}')
        if chain:
            report.check('chain end', not FIRST_STAGE.search(chain[-1]), f'chain {index} ends on {chain[-1]}')
        for flop in chain:
            on_chain[flop] = index
    synchronizers = {f for f in flops if SYNCHRONIZER.search(f)}
    # Spare flops stay off the chains with D, SI and SE tied, and take clk from the tree.
    spares = {f for f in flops if spare_pattern and fnmatch.fnmatchcase(f, spare_pattern)}
    if spare_pattern:
        loose = sorted(flop for flop in spares if flop in on_chain or clock_of(flop) != 'clk' or any(
            not re.match(r'TIELO', design['components'].get(drivers.get(pin_net.get((flop, pin)), ('',))[0], ('',))[0])
            for pin in ('D', 'SI', 'SE')))
        report.check('spare flops', spares and not loose,
                     f'{len(spares)} spare flops off the chains, tied low and clocked from clk'
                     + (f', first fault at {loose[0]}' if loose else ''))
    missing = sorted(flops - synchronizers - spares - set(on_chain))
    report.check('flops on chains', not missing,
                 f'{len(on_chain)} of {len(flops - synchronizers)} flops outside the synchronizers are on a chain'
                 + (f', first missing {missing[0]}' if missing else ''))
    stray = sorted(synchronizers & set(on_chain))
    report.check('synchronizers off chains', synchronizers and not stray,
                 f'{len(synchronizers)} synchronizer flops, {len(stray)} on a chain')


def add_layout_options(parser):
    parser.add_argument('--macro-master', default=MACRO_MASTER, help='LEF master of the macros')
    parser.add_argument('--macro-count', type=int, default=MACRO_COUNT)
    parser.add_argument('--west-group', nargs='+', default=list(WEST_GROUP), metavar='PATTERN',
                        help='macros mirrored at the west end, pins facing east')
    parser.add_argument('--east-group', nargs='+', default=list(EAST_GROUP), metavar='PATTERN',
                        help='macros upright at the east end, pins facing west, from the band outwards')
    parser.add_argument('--clock-rows', nargs='+', metavar='PATTERN',
                        help='rows that may stand in a macro column to carry the clock of a macro')
    parser.add_argument('--clock-row-reach', type=float, default=0.0, metavar='UM',
                        help='largest gap between a clock row and the column of the macro whose clock it carries')
    parser.add_argument('--clock-row-cells', nargs='+', default=[], metavar='PATTERN',
                        help='cells that may stand in a clock row')
    parser.add_argument('--utilization', type=float, default=UTILIZATION_PCT, metavar='PERCENT',
                        help='starting utilization of the release floorplan')
    parser.add_argument('--core', type=float, nargs=4, metavar=('X0', 'Y0', 'X1', 'Y1'),
                        help='core of the floorplan (um), in place of the box of the rows and macros')


def layout_arguments(args):
    arguments = ['--macro-master', args.macro_master, '--macro-count', str(args.macro_count),
                 '--west-group', *args.west_group, '--east-group', *args.east_group,
                 '--utilization', repr(args.utilization)]
    if args.clock_rows:
        arguments += ['--clock-rows', *args.clock_rows, '--clock-row-reach', repr(args.clock_row_reach)]
    if args.core:
        arguments += ['--core', *map(repr, args.core)]
    if args.clock_row_cells:
        arguments += ['--clock-row-cells', *args.clock_row_cells]
    return arguments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--netlist', required=True, help='synthesized netlist')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--config', default='flow/config.mk')
    parser.add_argument('--spares', help='instance names of the spare flops, with * as wildcard')
    parser.add_argument('--chains-only', action='store_true',
                        help='only the scan chains and spare flops, for a layout after the tree')
    add_layout_options(parser)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    unknown = {m for m, *_ in design['components'].values() if m not in masters}
    if unknown:
        sys.exit(f'no LEF for {", ".join(sorted(unknown))}')
    report = Report()
    if not args.chains_only:
        core = check_outline(report, design, masters, args.netlist, args.utilization, args.core)
        macros = check_macros(report, design, masters, core, args.macro_master, args.macro_count,
                              args.west_group, args.east_group)
        clock_rows = None
        if args.clock_rows:
            clock_rows = check_clock_rows(report, design, masters, macros, core, args.clock_rows,
                                          args.clock_row_cells, args.clock_row_reach)
        check_keep_outs(report, design, masters, macros, core, clock_rows)
        check_pins(report, design, core)
        check_layers(report, design, read_settings(args.config))
    check_chains(report, design, masters, args.spares)
    print(f'{report.failed} checks failed')
    sys.exit(1 if report.failed else 0)


if __name__ == '__main__':
    main()
