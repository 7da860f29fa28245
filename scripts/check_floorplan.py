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
    design = {'components': {}, 'pins': {}, 'nets': {}, 'rows': [], 'blockages': []}
    with open(path) as handle:
        text = handle.read()
    design['dbu'] = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    design['die'] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design['rows'].append((x, y, x + count * step))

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


def check_outline(report, design, masters, netlist):
    dbu = design['dbu']
    # The core is taken as the box of the rows and the macros, which sit flush with its ends.
    rows = design['rows']
    macros = [box(design, masters, n) for n, (m, *_) in design['components'].items() if masters[m]['class'] == 'BLOCK']
    core = (min([r[0] / dbu for r in rows] + [m[0] for m in macros]), min(r[1] for r in rows) / dbu,
            max([r[2] / dbu for r in rows] + [m[2] for m in macros]), max(r[1] for r in rows) / dbu + ROW_HEIGHT_UM)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(masters[m]['size'][0] * masters[m]['size'][1]
                     for m, *_ in design['components'].values() if masters[m]['class'] == 'BLOCK')
    cell_area = synthesized_area(netlist, masters)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    report.check('utilization', abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f'{utilization:.2f}% at the start ({cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of '
                 f'macros in {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um), target {UTILIZATION_PCT}%')
    x0, y0, x1, y1 = design['die']
    aspect = (x1 - x0) / (y1 - y0)
    report.check('aspect', ASPECT[0] <= aspect <= ASPECT[1],
                 f'die {(x1 - x0) / dbu:.2f} x {(y1 - y0) / dbu:.2f} um, {aspect:.2f}:1, target {ASPECT[0]} to {ASPECT[1]}')
    return core


def check_macros(report, design, masters, core):
    macros = sorted(n for n, (m, *_) in design['components'].items() if m == MACRO_MASTER)
    report.check('macro count', len(macros) == 6, f'{len(macros)} instances of {MACRO_MASTER}')
    for name in macros:
        orient = design['components'][name][3]
        report.check('macro orientation', orient in LEGAL_ORIENTATIONS, f'{name} is {orient}')
    center = (core[0] + core[2]) / 2
    for patterns, side, orient in ((WEST_GROUP, 'west', 'FN'), (EAST_GROUP, 'east', 'N')):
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


def check_keep_outs(report, design, masters, macros, core):
    dbu = design['dbu']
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
            if overlaps(cell, column):
                intruders[macro] += 1
    report.check('keep-outs', not intruders,
                 f'cells within {KEEP_OUT_UM} um of a macro or above and below it: '
                 + (', '.join(f'{count} at {macro}' for macro, count in intruders.items()) or 'none'))
    rows = [r for r in design['rows']
            for _, column in columns
            if overlaps((r[0] / dbu, r[1] / dbu, r[2] / dbu, r[1] / dbu + ROW_HEIGHT_UM), column)]
    report.check('rows beside macros', not rows, f'{len(rows)} rows reach into a macro column')
    blocked = [name for name, column in columns
               if not any(b[0] / dbu <= column[0] + KEEP_OUT_UM and b[2] / dbu >= column[2] - KEEP_OUT_UM
                          and b[1] / dbu <= core[1] and b[3] / dbu >= core[3] for b in design['blockages'])]
    report.check('placement blockages', not blocked,
                 'every macro column is blocked' if not blocked else f'no full-height blockage over {", ".join(blocked)}')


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--netlist', required=True, help='synthesized netlist')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--config', default='flow/config.mk')
    parser.add_argument('--spares', help='instance names of the spare flops, with * as wildcard')
    parser.add_argument('--chains-only', action='store_true',
                        help='only the scan chains and spare flops, for a layout after the tree')
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    unknown = {m for m, *_ in design['components'].values() if m not in masters}
    if unknown:
        sys.exit(f'no LEF for {", ".join(sorted(unknown))}')
    report = Report()
    if not args.chains_only:
        core = check_outline(report, design, masters, args.netlist)
        macros = check_macros(report, design, masters, core)
        check_keep_outs(report, design, masters, macros, core)
        check_pins(report, design, core)
        check_layers(report, design, read_settings(args.config))
    check_chains(report, design, masters, args.spares)
    print(f'{report.failed} checks failed')
    sys.exit(1 if report.failed else 0)


if __name__ == '__main__':
    main()
