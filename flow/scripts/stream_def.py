"""DEF cleanup ahead of streaming"""
import re
import sys

# KLayout joins the straight points of a routed wire into one GDS path, and keeps
# only the first and last point's end extension. Where the router ends a wire with
# a stub of a few nm and a zero extension, the path then stops short of the
# previous segment's 9 nm default extension, and that metal is lost from the GDS.
# Such a stub lies inside the previous segment's extension, so it is dropped here
# and the path ends with its default extension, as in the database.
HALF_WIDTH = 9

POINT = r'\(\s+(-?\d+|\*)\s+(-?\d+|\*)\s+\)'
STUB = r'\s+\(\s+(-?\d+|\*)\s+(-?\d+|\*)\s+(\d+)\s+\)'
PATTERN = re.compile(r'(\S+)\s+(\S+)\s+' + POINT + STUB)
PATH_STARTS = ('ROUTED', 'NEW', 'FIXED', 'COVER')


def drop_stub(match, dropped):
    first, _, start_x, start_y, end_x, end_y, extension = match.groups()
    text = match.group(0)
    if first in PATH_STARTS:
        return text
    if end_y == '*' and '*' not in (start_x, end_x):
        length = abs(int(end_x) - int(start_x))
    elif end_x == '*' and '*' not in (start_y, end_y):
        length = abs(int(end_y) - int(start_y))
    else:
        return text
    if length + int(extension) >= HALF_WIDTH:
        return text
    dropped.append(f'( {end_x} {end_y} {extension} ) after ( {start_x} {start_y} )')
    return text[:match.end(4) + 2 - match.start(0)]


def main(source_path, target_path):
    dropped = []
    in_nets = False
    net = []
    with open(source_path) as source, open(target_path, 'w') as target:
        for line in source:
            if line.startswith('NETS '):
                in_nets = True
                target.write(line)
                continue
            if line.startswith('END NETS'):
                in_nets = False
            if not in_nets:
                target.write(line)
                continue

            # Rewrite one net at a time
            net.append(line)
            if line.rstrip().endswith(';'):
                target.write(PATTERN.sub(lambda match: drop_stub(match, dropped), ''.join(net)))
                net = []
        if net:
            sys.exit(f'stream_def: {source_path} ends inside a net')
    for stub in dropped:
        print(f'stream_def: dropped stub {stub}')
    print(f'stream_def: {len(dropped)} stubs dropped')


if __name__ == '__main__':
    if len(sys.argv) != 3:
        sys.exit('usage: stream_def.py SOURCE.def TARGET.def')
    main(sys.argv[1], sys.argv[2])
