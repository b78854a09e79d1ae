import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import datasheet


parser = argparse.ArgumentParser(description='capacitance of each converter input pin, from the data sheet reports, against a limit')
parser.add_argument('--reports', required=True, help='folder of the data sheet reports')
parser.add_argument('--modes', nargs='+', required=True)
parser.add_argument('--corners', nargs='+', required=True)
parser.add_argument('--ports', required=True, help='regular expression for the port names')
parser.add_argument('--limit-ff', type=float, required=True)
arguments = parser.parse_args()

pattern = re.compile(arguments.ports)
table = {}
try:
    for mode in arguments.modes:
        for corner in arguments.corners:
            figures = datasheet.read_report(Path(arguments.reports) / f'{mode}_{corner}.rpt', mode, corner)
            for port, value in figures['capacitance'].items():
                if pattern.fullmatch(port):
                    table.setdefault(port, {})[corner] = max(value, table.get(port, {}).get(corner, 0.0))
except (OSError, datasheet.ReportError) as error:
    sys.exit(f'not read: {error}')
if not table:
    sys.exit(f'no port matches {arguments.ports}')

def bit(port):
    found = re.search(r'\[(\d+)\]$', port)
    return (port.split('[')[0], int(found.group(1)) if found else -1)

failed = 0
print('port ' + ' '.join(f'{corner:>14}' for corner in arguments.corners) + '  (fF, worst of the modes)')
for port in sorted(table, key=bit):
    values = [table[port].get(corner) for corner in arguments.corners]
    if None in values:
        sys.exit(f'{port}: no figure at every corner')
    over = [corner for corner, value in zip(arguments.corners, values) if value > arguments.limit_ff]
    failed += bool(over)
    print(f'{port} ' + ' '.join(f'{value:14.2f}' for value in values) + (f'  over {arguments.limit_ff} fF' if over else ''))
print(f'{len(table) - failed} of {len(table)} pins at most {arguments.limit_ff} fF at every corner')
sys.exit(1 if failed else 0)
