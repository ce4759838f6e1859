"""Edits of a DEF's components, net connections and groups, line by line.

Lines that an edit does not touch are copied as they stand, so the wiring of
every net is kept, also on a net whose connections change.
"""
from spare_distance import LayoutError, unescape

CONNECTIONS_PER_LINE = 4


def connection_text(owner, pin):
    return f'( PIN {pin} )' if owner is None else f'( {owner} {pin} )'


def header_lines(name, connections, tail):
    words = [connection_text(owner, pin) for owner, pin in connections]
    lines = [f'    - {name} ' + ' '.join(words[:CONNECTIONS_PER_LINE])]
    for start in range(CONNECTIONS_PER_LINE, len(words), CONNECTIONS_PER_LINE):
        lines.append('      ' + ' '.join(words[start:start + CONNECTIONS_PER_LINE]))
    lines[-1] = lines[-1].rstrip() + ' ' + ' '.join(tail)
    return [line + '\n' for line in lines]


def split_net_header(words, path, number):
    connections = []
    index = 2
    while index < len(words):
        if words[index] == '(':
            if index + 3 >= len(words) or words[index + 3] != ')':
                raise LayoutError(f'{path}:{number}: connection not understood')
            owner = None if words[index + 1] == 'PIN' else words[index + 1]
            connections.append((owner, words[index + 2]))
            index += 4
        elif words[index] in ('+', ';'):
            return connections, words[index:]
        else:
            raise LayoutError(f'{path}:{number}: "{words[index]}" not understood in a net')
    return connections, None


def rewrite(source, target, keep_component=None, new_components=(), connections=None, new_nets=(),
            group_members=None):
    """connections(net, list of (raw owner or None, raw pin)) returns the new list,
    the same list object for no change, or None to drop the net."""
    out = []
    counts = {}
    section = None
    with open(source) as handle:
        lines = iter(enumerate(handle, 1))
        for number, line in lines:
            words = line.split()
            if section is None:
                if words[:1] in (['COMPONENTS'], ['NETS'], ['GROUPS']):
                    section = words[0]
                    counts[section] = [len(out), int(words[1])]
                out.append(line)
                continue
            if words == ['END', section]:
                added = new_components if section == 'COMPONENTS' else new_nets if section == 'NETS' else ()
                out.extend(text + '\n' for text in added)
                counts[section][1] += len(added)
                section = None
                out.append(line)
                continue
            if not words or words[0] != '-':
                raise LayoutError(f'{source}:{number}: {section} statement not understood')

            statement = [line]
            if section == 'NETS':
                header = list(words)
                while not any(word in ('+', ';') for word in header):
                    number, line = next(lines)
                    statement.append(line)
                    header.extend(line.split())
                found, tail = split_net_header(header, source, number)
                ended = tail[-1] == ';'
                wiring = []
                while not ended:
                    number, line = next(lines)
                    wiring.append(line)
                    ended = line.split()[-1:] == [';']
                changed = connections(unescape(words[1]), found) if connections else found
                if changed is None:
                    counts['NETS'][1] -= 1
                elif changed is found:
                    out.extend(statement + wiring)
                else:
                    out.extend(header_lines(words[1], changed, tail) + wiring)
                continue

            gathered = list(words)
            while gathered[-1] != ';':
                number, line = next(lines)
                statement.append(line)
                gathered.extend(line.split())
            name = unescape(gathered[1])
            if section == 'COMPONENTS':
                if keep_component is None or keep_component(name):
                    out.extend(statement)
                else:
                    counts['COMPONENTS'][1] -= 1
            else:
                tail_at = next(index for index, word in enumerate(gathered) if word in ('+', ';'))
                members = gathered[2:tail_at]
                changed = group_members(name, members) if group_members else members
                if changed is members:
                    out.extend(statement)
                else:
                    rows = ['    - ' + gathered[1]]
                    for start in range(0, len(changed), 4):
                        rows.append('         ' + ' '.join(changed[start:start + 4]))
                    rows[-1] += ' ' + ' '.join(gathered[tail_at:])
                    out.extend(row + '\n' for row in rows)

    for section, (index, count) in counts.items():
        out[index] = f'{section} {count} ;\n'
    with open(target, 'w') as handle:
        handle.writelines(out)
