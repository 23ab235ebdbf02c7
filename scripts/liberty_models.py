#!/usr/bin/env python3
"""Write zero-delay Verilog models of standard cells from their Liberty functions."""

import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        text = text[1:-1]
    return text.replace('\\\n', ' ')


def parse(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = TOKEN.findall(text)
    root = Group('root', [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            stack.pop()
            position += 1
            continue
        if token == ';':
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ''
        if following == ':':
            value = []
            position += 2
            while tokens[position] not in (';', '}'):
                value.append(tokens[position])
                position += 1
            stack[-1].attributes[name] = unquote(' '.join(value))
            continue
        if following == '(':
            args = []
            position += 2
            while tokens[position] != ')':
                if tokens[position] != ',':
                    args.append(unquote(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == '{':
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(name, args)
            continue
        position += 1
    return root


# boolean functions: ' and ! invert, ^ binds tighter than * & or a space, which bind tighter than + |
class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9\[\]]*|[01]|[!'()*&+|^]", text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def verilog(self):
        result = self.disjunction()
        if self.peek() is not None:
            raise ValueError(f'unparsed function text at {self.peek()!r}')
        return result

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ('+', '|'):
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def conjunction(self):
        terms = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ('+', '|', ')'):
            if self.peek() in ('*', '&'):
                self.take()
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def exclusive(self):
        terms = [self.unary()]
        while self.peek() == '^':
            self.take()
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def unary(self):
        token = self.take()
        if token == '!':
            result = '~' + self.unary()
        elif token == '(':
            result = self.disjunction()
            if self.take() != ')':
                raise ValueError('unbalanced parentheses')
        elif token in ('0', '1'):
            result = "1'b" + token
        elif token is not None and re.match(r'[A-Za-z_]', token):
            result = token
        else:
            raise ValueError(f'unexpected {token!r} in a function')
        while self.peek() == "'":
            self.take()
            result = '~' + result
        return result


def boolean(text):
    return Expression(text).verilog()


def model(cell):
    name = cell.args[0]
    pins = [pin for pin in cell.find('pin') if pin.get('direction') in ('input', 'output')]
    inputs = [pin.args[0] for pin in pins if pin.get('direction') == 'input']
    outputs = [pin for pin in pins if pin.get('direction') == 'output']
    lines = [f'module {name} ({", ".join([pin.args[0] for pin in outputs] + inputs)});']
    for pin in outputs:
        lines.append(f'  output {pin.args[0]};')
    for pin in inputs:
        lines.append(f'  input {pin};')

    gating = cell.get('clock_gating_integrated_cell')
    storage = cell.find('ff') + cell.find('latch')
    if gating:
        # the enable is caught while the clock is low and gates the rising edge
        if not gating.startswith('latch_posedge'):
            raise ValueError(f'{name}: clock gate style {gating} has no model')
        clock = [pin.args[0] for pin in pins if pin.get('clock_gate_clock_pin') == 'true']
        enables = [pin.args[0] for pin in pins
                   if pin.get('clock_gate_enable_pin') == 'true' or pin.get('clock_gate_test_pin') == 'true']
        gated = [pin.args[0] for pin in outputs if pin.get('clock_gate_out_pin') == 'true']
        if len(clock) != 1 or len(gated) != 1 or not enables:
            raise ValueError(f'{name}: clock gate pins not found')
        lines += [
            '  reg enabled;',
            '  always_latch begin',
            f'    if (!{clock[0]}) enabled = {" | ".join(enables)};',
            '  end',
            f'  assign {gated[0]} = {clock[0]} & enabled;',
        ]
    elif storage:
        if len(storage) != 1:
            raise ValueError(f'{name}: more than one storage group')
        group = storage[0]
        state, inverse = group.args[0], group.args[1] if len(group.args) > 1 else None
        lines.append(f'  reg {state};')
        if inverse:
            lines.append(f'  wire {inverse} = ~{state};')
        clear = group.get('clear')
        preset = group.get('preset')
        if clear:
            lines.append(f'  wire clear = {boolean(clear)};')
        if preset:
            lines.append(f'  wire preset = {boolean(preset)};')
        if group.kind == 'ff':
            lines.append(f'  wire clocked = {boolean(group.get("clocked_on"))};')
            events = ['posedge clocked'] + (['posedge clear'] if clear else []) + (['posedge preset'] if preset else [])
            lines.append(f'  always @({" or ".join(events)}) begin')
            update = f'{state} <= {boolean(group.get("next_state"))};'
            assign = '<='
        else:
            lines.append('  always_latch begin')
            update = f'if ({boolean(group.get("enable"))}) {state} = {boolean(group.get("data_in"))};'
            assign = '='
        branches = []
        if clear:
            branches.append(f'if (clear) {state} {assign} 1\'b0;')
        if preset:
            branches.append(f'if (preset) {state} {assign} 1\'b1;')
        branches.append(update)
        lines.append('    ' + '\n    else '.join(branches))
        lines.append('  end')
    elif cell.find('statetable'):
        raise ValueError(f'{name}: a state table without a clock gate style has no model')

    for pin in outputs:
        function = pin.get('function') or pin.get('state_function')
        if gating and pin.get('clock_gate_out_pin') == 'true':
            continue
        if not function:
            raise ValueError(f'{name}: output {pin.args[0]} has no function')
        lines.append(f'  assign {pin.args[0]} = {boolean(function)};')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('cells', nargs='+')
    options = parser.parse_args()

    with open(options.liberty) as handle:
        library = parse(handle.read())
    cells = {}
    for group in library.groups:
        for cell in group.find('cell'):
            cells[cell.args[0]] = cell
    missing = [name for name in options.cells if name not in cells]
    if missing:
        sys.exit(f'liberty models: no cell {", ".join(missing)} in {options.liberty}')

    with open(options.output, 'w') as handle:
        handle.write('`timescale 1ns/1ps\n')
        for name in sorted(set(options.cells)):
            try:
                handle.write(model(cells[name]))
            except ValueError as error:
                sys.exit(f'liberty models: {error}')


if __name__ == '__main__':
    main()
