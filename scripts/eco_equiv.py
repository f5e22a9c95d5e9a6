#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_diff import read_netlist, STATE  # noqa: E402

CLOCK_PINS = {'CLK', 'clk'}


def port_name(instance, pin):
    text = re.sub(r'[^A-Za-z0-9_]', '_', f'{instance}__{pin}')
    return f'{text}_{hashlib.sha1(f"{instance}/{pin}".encode()).hexdigest()[:6]}'


def boundary(kind):
    return bool(STATE.match(kind)) or '_ASAP7_' not in kind


# scan outputs, which only the chains drive, are left out
# registers, clock gates and macros become ports: their outputs are inputs of the module and
# the pins that they read are outputs, so that the module holds only the next-state logic
def cut(data, module_name, ignored, renamed=None):
    tops = [m for m in data['modules'].values() if m.get('cells')]
    module = max(tops, key=lambda m: len(m['cells']))
    inputs = {}
    outputs = {}
    wires = set()

    def net(bit):
        if bit in ('0', '1'):
            return f"1'b{bit}"
        if not isinstance(bit, int):
            return "1'b0"
        wires.add(bit)
        return f'n{bit}'

    for name, port in module['ports'].items():
        for index, bit in enumerate(port['bits']):
            label = port_name(name, index)
            if port['direction'] == 'input':
                inputs[label] = bit
            elif name not in ignored:
                outputs[label] = bit
    instances = []
    for name, cell in module['cells'].items():
        kind = cell['type']
        directions = cell.get('port_directions', {})
        if boundary(kind):
            name = (renamed or {}).get(name, name)
            for pin, bits in cell['connections'].items():
                if pin in CLOCK_PINS or (kind.startswith('SDF') and pin in ('SI', 'SE')):
                    continue
                for index, bit in enumerate(bits):
                    label = port_name(name, pin if len(bits) == 1 else f'{pin}[{index}]')
                    if directions.get(pin) == 'output':
                        inputs[label] = bit
                    else:
                        outputs[label] = bit
            continue
        if not cell['connections']:
            continue
        pins = [f'.{pin}({net(bits[0])})' for pin, bits in cell['connections'].items()]
        instances.append(f'  {kind} c{len(instances)} ({", ".join(pins)});')

    return module_name, inputs, outputs, wires, instances


def verilog(parts, inputs_wanted, outputs_wanted):
    module_name, inputs, outputs, wires, instances = parts
    outputs = {label: bit for label, bit in outputs.items() if label in outputs_wanted}

    def net(bit):
        if bit in ('0', '1'):
            return f"1'b{bit}"
        return f'n{bit}' if isinstance(bit, int) else "1'b0"

    lines = [f'module {module_name} ({", ".join(sorted(inputs_wanted) + sorted(outputs))});']
    lines += [f'  input {label};' for label in sorted(inputs_wanted)]
    lines += [f'  output {label};' for label in sorted(outputs)]
    used = {bit for bit in list(inputs.values()) + list(outputs.values()) if isinstance(bit, int)}
    lines += [f'  wire n{bit};' for bit in sorted(wires | used)]
    lines += [f'  assign n{bit} = {label};' for label, bit in sorted(inputs.items()) if isinstance(bit, int)]
    lines += instances
    lines += [f'  assign {label} = {net(bit)};' for label, bit in sorted(outputs.items())]
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--gold', required=True)
    parser.add_argument('--gate', required=True)
    parser.add_argument('--liberty', nargs='*', default=[])
    parser.add_argument('--hold', nargs='*', default=['scan_en', 'test_mode'])
    parser.add_argument('--ignore', nargs='*', default=['scan_out'])
    parser.add_argument('--common', action='store_true')
    parser.add_argument('--names', help='database names of the gold netlist\'s registers')
    parser.add_argument('--log', required=True)
    args = parser.parse_args()

    renamed = None
    if args.names:
        with open(args.names) as stream:
            renamed = json.load(stream)['cells']
    gold_parts = cut(read_netlist(args.gold, args.liberty), 'gold', args.ignore, renamed)
    gate_parts = cut(read_netlist(args.gate, args.liberty), 'gate', args.ignore)
    gold_in, gold_out = set(gold_parts[1]), set(gold_parts[2])
    gate_in, gate_out = set(gate_parts[1]), set(gate_parts[2])
    missing = sorted((gold_in ^ gate_in) | (gold_out ^ gate_out))
    if args.common:
        print(f'eco_equiv: {len(missing)} registers, macro pins or ports in one netlist only, '
              f'their outputs left free')
        gold_in = gate_in = gold_in | gate_in
        gold_out = gate_out = gold_out & gate_out
    elif missing:
        print(f'eco_equiv: FAIL, {len(missing)} registers, macro pins or ports are not in both netlists')
        for label in missing[:20]:
            print(f'  {label}')
        sys.exit(1)

    with tempfile.TemporaryDirectory() as scratch:
        gold = verilog(gold_parts, gold_in, gold_out)
        gate = verilog(gate_parts, gate_in, gate_out)
        for name, text in (('gold', gold), ('gate', gate)):
            with open(os.path.join(scratch, f'{name}.v'), 'w') as stream:
                stream.write(text)
        holds = []
        for name in args.hold:
            for label in gold_in:
                if label.startswith(re.sub(r'[^A-Za-z0-9_]', '_', name) + '__0_'):
                    holds += ['-set', f'in_{label}', '0']
        script = [f'read_liberty -ignore_miss_func {library}' for library in args.liberty
                  if not re.search(r'SEQ|fakeram|umq_slice', library)]
        script += [f'read_liberty -lib {library}' for library in args.liberty
                   if re.search(r'SEQ|fakeram|umq_slice', library)]
        script += [f'read_verilog {scratch}/gold.v {scratch}/gate.v',
                   'hierarchy -check', 'flatten', 'opt_clean',
                   # no -ignore_gold_x: with it, the proof without undefined values let the
                   # routed base pass against ECO B's resynthesis on the decision register
                   # (run e03), so a check of the change could not fail
                   'miter -equiv -flatten -make_outputs gold gate miter',
                   'hierarchy -top miter', 'opt -fast', 'abc -g AND', 'opt_clean',
                   'sat -verify -prove trigger 0 -show-ports ' + ' '.join(holds) + ' miter']
        result = subprocess.run(['yosys', '-p', '; '.join(script)], capture_output=True, text=True)
        with open(args.log, 'w') as stream:
            stream.write(result.stdout + result.stderr)
    if result.returncode:
        values = {}
        for line in result.stdout.splitlines():
            found = re.match(r'\s*\\(gold|gate)_(\S+)\s+\S+\s+\S+\s+(\S+)\s*$', line)
            if found:
                values.setdefault(found.group(2), {})[found.group(1)] = found.group(3)
        differing = sorted(label for label, pair in values.items() if len(set(pair.values())) > 1)
        print(f'eco_equiv: FAIL, {len(differing)} functions differ in a counterexample, see {args.log}')
        for label in differing[:12]:
            print(f'  {label}')
        sys.exit(1)
    print(f'eco_equiv: PASS, {len(gold_out)} next-state, macro and output functions equal '
          f'with {" and ".join(args.hold)} held at 0')


if __name__ == '__main__':
    main()
