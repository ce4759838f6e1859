#!/usr/bin/env python3
"""Compare two flat Verilog netlists of one layout, as the layout tools write them.

Two writers may list an instance's named connections in another order, so we
compare statement by statement with each instance's connections sorted.
Anything else, order of statements and declarations included, must match.
"""
import argparse
import re
import sys

KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign', 'supply0', 'supply1'}
ESCAPED = re.compile(r'(\\\S+\s)')


def statements(path):
    # Split at semicolons outside escaped names, with white space made single
    parts = ESCAPED.split(open(path).read())
    current = []
    for index, part in enumerate(parts):
        if index % 2:
            current.append(part)
            continue
        pieces = part.split(';')
        for piece in pieces[:-1]:
            current.append(piece)
            yield ' '.join(''.join(current).split())
            current = []
        current.append(pieces[-1])
    tail = ' '.join(''.join(current).split())
    if tail:
        yield tail


def connections(body):
    # Named connections .PIN(net) at the outer level of the port list
    found = []
    depth = 0
    start = None
    for position, char in enumerate(body):
        if char == '(':
            depth += 1
        elif char == ')':
            depth -= 1
            if depth == 0 and start is not None:
                found.append(body[start:position + 1].strip())
                start = None
        elif char == '.' and depth == 0:
            start = position
    return found


def normalized(statement):
    head = statement.split(' ', 1)[0]
    if head in KEYWORDS or head.startswith('endmodule') or '(' not in statement:
        return statement
    opening = statement.index('(')
    if not statement.endswith(')'):
        return statement
    pins = connections(statement[opening + 1:-1])
    return statement[:opening].strip() + ' (' + ', '.join(sorted(pins)) + ')'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('first')
    parser.add_argument('second')
    args = parser.parse_args()
    first = [normalized(statement) for statement in statements(args.first)]
    second = [normalized(statement) for statement in statements(args.second)]
    reordered = sum(1 for a, b in zip(statements(args.first), statements(args.second)) if a != b)
    for number, (a, b) in enumerate(zip(first, second), 1):
        if a != b:
            # Show the start of the statement and where the two part
            common = next((i for i, (x, y) in enumerate(zip(a, b)) if x != y), min(len(a), len(b)))
            start = max(a.rfind(', ', 0, common), 0)
            print(f'statement {number} differs: {a[:a.find("(") if "(" in a else 80][:120]}')
            print(f'  {args.first}: ...{a[start:start + 120]}')
            print(f'  {args.second}: ...{b[start:start + 120]}')
            print('NETLISTS DIFFER')
            return 1
    if len(first) != len(second):
        print(f'{len(first)} statements against {len(second)}')
        print('NETLISTS DIFFER')
        return 1
    print(f'{len(first)} statements, {reordered} of them with their connections in another order')
    print('NETLISTS EQUAL')
    return 0


if __name__ == '__main__':
    sys.exit(main())
