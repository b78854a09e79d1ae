import argparse
import sys
import tomllib


def names(path):
    result = []
    with open(path) as file:
        for line in file:
            if line.strip() and not line.startswith('#'):
                result.append(line.split()[0])
    return result


def goal(config, figure):
    for entry in config.get('goal', []):
        if entry.get('figure') == figure:
            if entry.get('min') != entry.get('max'):
                return None
            return entry.get('min')
    return None


parser = argparse.ArgumentParser(description='hold the ECO configuration\'s [frozen] table and goals to the ECO stage\'s lists')
parser.add_argument('--config', required=True)
parser.add_argument('--new-cells', required=True)
parser.add_argument('--removed-cells', required=True)
parser.add_argument('--nets', required=True)
arguments = parser.parse_args()

with open(arguments.config, 'rb') as file:
    config = tomllib.load(file)
frozen = config.get('frozen')
if frozen is None:
    sys.exit(f'{arguments.config}: no [frozen] table')

new_cells = names(arguments.new_cells)
removed = names(arguments.removed_cells)
nets = names(arguments.nets)
failures = []

listed = sorted(frozen.get('except', []))
if listed != sorted(removed):
    only_config = sorted(set(listed) - set(removed))
    only_stage = sorted(set(removed) - set(listed))
    failures.append(f'frozen.except differs from the removed cells: only in the configuration {only_config[:5]}, '
                    f'only in the list {only_stage[:5]}')
else:
    print(f'pass frozen.except: {len(listed)} names, as {arguments.removed_cells} lists')

for figure, count, source in (('cells_added', len(new_cells), arguments.new_cells),
                              ('cells_removed', len(removed), arguments.removed_cells),
                              ('nets_rerouted', len(nets), arguments.nets)):
    value = goal(config, figure)
    if value is None:
        failures.append(f'no goal holds {figure} to one value')
    elif value != count:
        failures.append(f'goal {figure} is {value}, but {source} lists {count}')
    else:
        print(f'pass {figure}: {count}, as {source} lists')

for figure in ('cells_moved', 'cells_resized'):
    value = goal(config, figure)
    if value != 0:
        failures.append(f'goal {figure} is {value}, not 0')
    else:
        print(f'pass {figure}: held to 0')

for failure in failures:
    print(f'FAIL {failure}')
sys.exit(1 if failures else 0)
