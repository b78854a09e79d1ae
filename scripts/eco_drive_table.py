import argparse
import re
import sys

parser = argparse.ArgumentParser(description='output load limits and input capacitances of every cell of a Liberty file')
parser.add_argument('liberty')
parser.add_argument('--output', required=True)
arguments = parser.parse_args()

cell = None
pin = None
rows = []
depth = 0
pin_depth = None
values = {}
with open(arguments.liberty) as file:
    for line in file:
        text = line.strip()
        found = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
        if found:
            cell = found.group(1)
        found = re.match(r'pin\s*\(\s*"?([\w$]+)"?\s*\)', text)
        if found and cell:
            pin = found.group(1)
            pin_depth = depth
            values = {}
        if pin is not None:
            for key in ('direction', 'capacitance', 'max_capacitance'):
                found = re.match(rf'{key}\s*:\s*"?([\w.]+)"?\s*;', text)
                if found:
                    values[key] = found.group(1)
        depth += text.count('{') - text.count('}')
        if pin is not None and depth <= pin_depth:
            direction = values.get('direction')
            if direction == 'output' and 'max_capacitance' in values:
                rows.append(f'{cell} {pin} output {float(values["max_capacitance"]) * 1000.0:.3f}')
            elif direction == 'input' and 'capacitance' in values:
                rows.append(f'{cell} {pin} input {float(values["capacitance"]) * 1000.0:.3f}')
            pin = None
if not rows:
    sys.exit(f'{arguments.liberty}: no pin read')
with open(arguments.output, 'w') as file:
    file.write('\n'.join(rows) + '\n')
print(f'{len(rows)} pins of {len({row.split()[0] for row in rows})} cells')
