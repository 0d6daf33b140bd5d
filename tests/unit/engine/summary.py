import sys

passed = 0
failed = 0
totals = {}
for log in sys.argv[1:]:
    lines = open(log).read().splitlines()
    if any(line.startswith('PASS') for line in lines):
        passed += 1
    else:
        failed += 1
    for line in lines:
        if line.startswith('COVER'):
            fields = line.split()[1:]
            for name, value in zip(fields[0::2], fields[1::2]):
                totals[name] = totals.get(name, 0) + int(value)

# Every cache scenario must occur somewhere in the run, or the run shows nothing about it.
print('scenarios: ' + ', '.join('%s %d' % item for item in totals.items()))
for name in ('writeback', 'swap', 'abort', 'clash', 'demand', 'hinted', 'waited', 'init_fill', 'repeat', 'lookup', 'bit_stall'):
    if totals.get(name, 0) == 0:
        print('scenario %s never occurred' % name)
        failed += 1
print('%d passed, %d failed' % (passed, failed))
sys.exit(1 if failed else 0)
