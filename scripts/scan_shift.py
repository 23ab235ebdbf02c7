#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a netlist and check each scan output."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models  # noqa: E402

HELD_INPUTS = {'rst_n': "1'b1", 'ring_rst_n': "1'b1", 'test_mode': "1'b1", 'scan_en': "1'b1"}
TAIL = 64
PERIOD_NS = 40


def read_chains(path):
    chains = {}
    clocks = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ['chain', 'position', 'instance', 'clock']:
            sys.exit(f'scan shift: {path} does not start with the chain, position, instance and clock columns')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 4:
                sys.exit(f'scan shift: {path} line {number} does not have four columns')
            chain, position, instance, clock = fields
            members = chains.setdefault(int(chain), [])
            if int(position) != len(members) or clocks.setdefault(int(chain), clock) != clock:
                sys.exit(f'scan shift: {path} line {number} breaks the order or the clock of chain {chain}')
            members.append(instance)
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f'scan shift: {path} does not number its chains from 0')
    return [chains[index] for index in range(len(chains))], [clocks[index] for index in range(len(chains))]


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith('\\') else text


class Netlist:
    def __init__(self, text):
        self.text = text
        top = re.search(r'^module\s+(\w+)', text, re.M)
        if not top:
            sys.exit('scan shift: no module in the netlist')
        self.top = top.group(1)
        self.ports = re.findall(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', text, re.M)
        self.instances = {}
        for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);', text, re.S | re.M):
            if match.group(1) == 'module':
                continue
            pins = {pin: net_name(net) for pin, net in re.findall(r'\.(\w+)\(([^(){}]*)\)', match.group(3))}
            self.instances[net_name(match.group(2))] = (match.group(1), pins, match.span(3))
        self.aliases = {net_name(left): net_name(right)
                        for left, right in re.findall(r'^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;', text, re.M)}
        self.scan_loads = {}
        self.repeaters = {}
        for name, (cell, pins, _) in self.instances.items():
            if 'SCD' in pins:
                self.scan_loads.setdefault(pins['SCD'], []).append(name)
            if re.match(r'sg13g2_(buf|dlygate)', cell) and 'A' in pins and 'X' in pins:
                self.repeaters.setdefault(pins['A'], []).append((pins['X'], 0))
            if re.match(r'sg13g2_inv_', cell) and 'A' in pins and 'Y' in pins:
                self.repeaters.setdefault(pins['A'], []).append((pins['Y'], 1))

    def cells(self):
        return sorted({cell for cell, _, _ in self.instances.values()})

    def swap_scan_inputs(self, first, second):
        edits = []
        for name in (first, second):
            if name not in self.instances:
                sys.exit(f'scan shift: no instance {name} in the netlist')
            _, pins, (start, end) = self.instances[name]
            if 'SCD' not in pins:
                sys.exit(f'scan shift: {name} has no scan input')
            edits.append((start, end))
        (start_a, end_a), (start_b, end_b) = edits
        block_a = self.text[start_a:end_a]
        block_b = self.text[start_b:end_b]
        scd_a = re.search(r'\.SCD\([^()]*\)', block_a).group(0)
        scd_b = re.search(r'\.SCD\([^()]*\)', block_b).group(0)
        pieces = sorted([(start_a, end_a, block_a.replace(scd_a, scd_b)), (start_b, end_b, block_b.replace(scd_b, scd_a))])
        text = self.text[:pieces[0][0]] + pieces[0][2] + self.text[pieces[0][1]:pieces[1][0]] + pieces[1][2] + self.text[pieces[1][1]:]
        return text

    # nets reached from a net through buffers, delay cells and inverters, which repair may put on a link, and the
    # scan inputs on them; a link must pass an even number of inverters
    def link_ends(self, net):
        scan_inputs = []
        inverted = []
        nets = set()
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if (current, parity) in seen:
                continue
            seen.add((current, parity))
            if parity:
                inverted += self.scan_loads.get(current, [])
            else:
                nets.add(current)
                scan_inputs += self.scan_loads.get(current, [])
            pending += [(load, parity ^ flip) for load, flip in self.repeaters.get(current, [])]
        return scan_inputs, nets, inverted

    # the chain as wired, from the scan input through scan data pins to the scan output
    def trace(self, chain):
        target = f'scan_out[{chain}]'
        net = f'scan_in[{chain}]'
        members = []
        seen = set()
        while True:
            loads, nets, inverted = self.link_ends(net)
            if members and (target in nets or self.aliases.get(target) in nets):
                return members, None
            if inverted:
                return members, f'it reaches {inverted[0]} from {net} through an odd number of inverters'
            if not loads:
                return members, f'it stops at {net} short of {target}'
            if len(loads) > 1:
                return members, f'it forks at {net} into {len(loads)} scan inputs'
            if loads[0] in seen:
                return members, f'{loads[0]} is met twice'
            seen.add(loads[0])
            members.append(loads[0])
            net = self.instances[loads[0]][1].get('Q')
            if net is None:
                return members, f'{loads[0]} has no output net'


def bench(netlist, lengths, chain_clocks, record):
    chains = len(lengths)
    clocks = sorted(set(chain_clocks), key=chain_clocks.index)
    lines = [
        '`timescale 1ns/1ps',
        'module scan_shift_tb;',
        f'  localparam int CHAINS = {chains};',
        f'  localparam int RECORD = {record};',
        '  localparam int LENGTH [CHAINS] = \'{' + ', '.join(str(length) for length in lengths) + '};',
        '',
    ]
    lines += [f"  logic {clock} = 1'b0;" for clock in clocks]
    lines += [
        f'  logic [{chains - 1}:0] scan_in = \'0;',
        f'  wire [{chains - 1}:0] scan_out;',
        '  int finished = 0;',
        '',
        f'  {netlist.top} dut (',
    ]
    connections = []
    for direction, _, _, name in netlist.ports:
        if name in clocks or name in ('scan_in', 'scan_out'):
            connections.append(f'    .{name}({name})')
        elif direction == 'input':
            value = HELD_INPUTS.get(name, "'0")
            connections.append(f'    .{name}({value})')
        else:
            connections.append(f'    .{name}()')
    lines.append(',\n'.join(connections))
    lines += ['  );', '']

    # every clock at the shift rate, each a quarter period behind the one before
    for index, clock in enumerate(clocks):
        lines += [
            '  initial begin',
            f'    #{index * PERIOD_NS // 4};',
            f'    forever #{PERIOD_NS // 2} {clock} = ~{clock};',
            '  end',
            '',
        ]
    for chain in range(chains):
        clock = chain_clocks[chain]
        lines += [
            f'  // chain {chain} on {clock}',
            f'  initial begin : chain_{chain}',
            '    int unsigned state;',
            '    bit pattern [];',
            '    string sent;',
            '    string seen;',
            f'    state = 32\'h2545f491 + 32\'d{7919 * (chain + 1)};',
            f'    pattern = new[LENGTH[{chain}] + {TAIL}];',
            '    foreach (pattern[i]) begin',
            '      state ^= state << 13;',
            '      state ^= state >> 17;',
            '      state ^= state << 5;',
            '      pattern[i] = state[7];',
            '      sent = {sent, pattern[i] ? "1" : "0"};',
            '    end',
            '    for (int shift = 0; shift < RECORD; shift++) begin',
            f'      @(negedge {clock});',
            f'      seen = {{seen, $isunknown(scan_out[{chain}]) ? "x" : scan_out[{chain}] ? "1" : "0"}};',
            f'      scan_in[{chain}] = shift < pattern.size() ? pattern[shift] : 1\'b0;',
            '    end',
            f'    $display("sent {chain} %s", sent);',
            f'    $display("seen {chain} %s", seen);',
            '    finished++;',
            '  end',
            '',
        ]
    lines += [
        '  initial begin',
        f'    #({PERIOD_NS} * (RECORD + 10));',
        '    $display("scan shift: time-out with %0d chains finished", finished);',
        '    $fatal(1);',
        '  end',
        '',
        '  initial begin',
        '    wait (finished == CHAINS);',
        '    $display("scan shift: simulation done");',
        '    $finish;',
        '  end',
        '',
        'endmodule',
    ]
    return '\n'.join(lines) + '\n'


def arrival(sent, seen):
    # the shortest delay after which the scan output repeats the sent pattern
    if len(sent) < TAIL:
        return None
    for delay in range(len(seen) - TAIL + 1):
        overlap = min(len(sent), len(seen) - delay)
        if seen[delay:delay + overlap] == sent[:overlap]:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True, help='chain list: chain, position, instance and clock by tab')
    parser.add_argument('--work', required=True, help='build folder of the run')
    parser.add_argument('--liberty', required=True, help='Liberty file whose functions give the cell models')
    parser.add_argument('--model', action='append', default=[], help='model of a macro, such as the SRAM')
    parser.add_argument('--swap', help='CHAIN:POSITION,CHAIN:POSITION: swap the scan inputs of these two flops in a copy')
    parser.add_argument('--verilator', action='store_true', help='build and run in Verilator instead of SIM_RUN')
    parser.add_argument('--jobs', type=int, default=int(os.environ.get('THREADS', '4')), help='Verilator build jobs')
    options = parser.parse_args()

    start = time.time()
    os.makedirs(options.work, exist_ok=True)
    chains, chain_clocks = read_chains(options.chains)
    lengths = [len(members) for members in chains]
    with open(options.netlist) as handle:
        netlist = Netlist(handle.read())
    inputs = {name for direction, _, _, name in netlist.ports if direction == 'input'}
    for clock in set(chain_clocks):
        if clock not in inputs or clock in HELD_INPUTS:
            sys.exit(f'scan shift: the chain clock {clock} is not a free input of {netlist.top}')

    netlist_path = options.netlist
    if options.swap:
        (chain_a, position_a), (chain_b, position_b) = [map(int, item.split(':')) for item in options.swap.split(',')]
        first = chains[chain_a][position_a]
        second = chains[chain_b][position_b]
        netlist_path = os.path.join(options.work, 'netlist_swapped.v')
        with open(netlist_path, 'w') as handle:
            handle.write(netlist.swap_scan_inputs(first, second))
        with open(netlist_path) as handle:
            netlist = Netlist(handle.read())
        print(f'scan shift: scan inputs of {first} and {second} swapped in {netlist_path}')

    failures = 0
    for chain, members in enumerate(chains):
        wired, fault = netlist.trace(chain)
        if fault or wired != members:
            differs = next((index for index, (a, b) in enumerate(zip(wired, members)) if a != b), min(len(wired), len(members)))
            print(f'FAIL  chain {chain} wiring: the netlist departs from the chain list at position {differs}'
                  f'{f" ({fault})" if fault else ""}, {len(wired)} flops traced')
            failures += 1
        else:
            print(f'pass  chain {chain} wiring: {len(wired)} flops in the order of the chain list')

    models = os.path.join(options.work, 'cells.v')
    with open(options.liberty) as handle:
        library = liberty_models.parse(handle.read())
    cells = {cell.args[0]: cell for group in library.groups for cell in group.find('cell')}
    with open(models, 'w') as handle:
        handle.write('`timescale 1ns/1ps\n')
        for name in netlist.cells():
            if name in cells:
                handle.write(liberty_models.model(cells[name]))

    record = 2 * max(lengths) + 2 * TAIL
    testbench = os.path.join(options.work, 'scan_shift_tb.sv')
    with open(testbench, 'w') as handle:
        handle.write(bench(netlist, lengths, chain_clocks, record))

    sources = [models, *options.model, netlist_path, testbench]
    if options.verilator:
        # two-state build, with the flops started from random values
        objects = os.path.join(options.work, 'obj')
        build = shlex.split(os.environ.get('VERILATOR', 'verilator')) + [
            '--binary', '--timing', '-j', str(options.jobs), '--top-module', 'scan_shift_tb', '--Mdir', objects,
            '-Wno-fatal', '-Wno-lint', '-Wno-style', '-DFUNCTIONAL', '--x-assign', 'unique', '--x-initial', 'unique',
            *sources,
        ]
        with open(os.path.join(options.work, 'build.log'), 'w') as log:
            built = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT)
        if built.returncode != 0:
            print(f'scan shift: the model did not build, see {options.work}/build.log')
            return 1
        command = [os.path.join(objects, 'Vscan_shift_tb'), '+verilator+rand+reset+2', '+verilator+seed+7']
    else:
        # four-state run in one command, with every flop started unknown
        simulator = shlex.split(os.environ.get('SIM_RUN', ''))
        if not simulator:
            print('scan shift: SIM_RUN names no simulator')
            return 1
        file_list = os.path.join(options.work, 'files.f')
        with open(file_list, 'w') as handle:
            handle.write('+define+FUNCTIONAL\n' + '\n'.join(sources) + '\n')
        command = simulator + ['-f', file_list]
    build_seconds = time.time() - start

    run_start = time.time()
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(options.work, 'run.log'), 'w') as log:
        log.write(run.stdout)
    streams = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] in ('sent', 'seen'):
            streams[(words[0], int(words[1]))] = words[2]
    if run.returncode != 0 or 'scan shift: simulation done' not in run.stdout:
        print(f'scan shift: the simulation did not finish, see {options.work}/run.log')
        return 1

    for chain, length in enumerate(lengths):
        sent = streams.get(('sent', chain))
        seen = streams.get(('seen', chain))
        if sent is None or seen is None:
            print(f'FAIL  chain {chain} shift: no record')
            failures += 1
            continue
        delay = arrival(sent, seen)
        if delay == length:
            print(f'pass  chain {chain} shift: {len(sent)} bits through scan_out[{chain}] after exactly {length} '
                  f'{chain_clocks[chain]} cycles')
            continue
        if delay is not None:
            found = f'repeats its pattern after {delay} cycles'
        else:
            found = 'never repeats its pattern'
            for other in range(len(lengths)):
                crossed = arrival(streams.get(('sent', other), ''), seen) if other != chain else None
                if crossed is not None:
                    found += f' but that of scan_in[{other}] after {crossed} cycles'
                    break
        print(f'FAIL  chain {chain} shift: scan_out[{chain}] {found}, not after exactly {length}')
        failures += 1

    print(f'scan shift: {len(chains)} chains, {sum(lengths)} flops, {record} shifts, '
          f'{build_seconds:.0f} s to prepare and {time.time() - run_start:.0f} s to simulate')
    if failures:
        print(f'scan shift: {failures} checks failed')
        return 1
    print('scan shift: every chain passes')
    return 0


if __name__ == '__main__':
    sys.exit(main())
