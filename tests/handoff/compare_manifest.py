#!/usr/bin/env python3
"""A rebuilt hand-off folder against the committed manifest.

  compare_manifest.py MANIFEST.rst FOLDER
"""
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'flow', 'handoff'))
import stamps  # noqa: E402


def digest(path):
    sha = hashlib.sha256()
    with open(path, 'rb') as data:
        for block in iter(lambda: data.read(1 << 20), b''):
            sha.update(block)
    return sha.hexdigest()


def read_manifest(path):
    text = open(path).read()
    files = {}
    section = re.search(r'^Files\n-+\n(.*?)^Commands\n', text, re.M | re.S)
    if not section:
        sys.exit(f'FAIL {path} has no Files section')
    for line in section.group(1).splitlines():
        fields = line.split()
        if len(fields) == 4 and re.fullmatch(r'[0-9a-f]{64}', fields[2]):
            files[fields[0]] = (int(fields[1]), fields[2])
    varying = {}
    section = re.search(r'^Files that do not repeat\n-+\n(.*?)^Notes\n', text, re.M | re.S)
    if section:
        for name, body in re.findall(r'^``(\S+)``\n((?:    .*\n)+)', section.group(1), re.M):
            normal = re.search(r'SHA-256 is\s+``([0-9a-f]{64})``', body)
            if not normal:
                sys.exit(f'FAIL {path} names {name} as not repeating but gives no digest')
            varying[name] = normal.group(1)
    return files, varying


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    manifest, folder = sys.argv[1:]
    files, varying = read_manifest(manifest)
    if not files:
        sys.exit(f'FAIL {manifest} lists no file')
    found = sorted(name for name in os.listdir(folder) if name != 'MANIFEST.rst' and not name.startswith('.'))
    faults = []
    same = repeated = 0

    # A build from another database is no rebuild
    database = [name for name in files if name.endswith('.odb')]
    for name in database:
        path = os.path.join(folder, name)
        if not os.path.exists(path) or digest(path) != files[name][1]:
            sys.exit(f'FAIL {name} differs from the manifest\'s: this is no rebuild from the same database')

    # Each file byte for byte, or without the time stamp that the manifest names
    for name in sorted(set(files) - set(found)):
        faults.append(f'{name} is in the manifest but was not rebuilt')
    for name in sorted(set(found) - set(files)):
        faults.append(f'{name} was rebuilt but is not in the manifest')
    for name in sorted(set(files) & set(found)):
        path = os.path.join(folder, name)
        if digest(path) == files[name][1]:
            same += 1
        elif name in varying and stamps.stamp_free_digest(name, path) == varying[name]:
            repeated += 1
            print(f'note {name} differs only in its time stamp, as the manifest says')
        else:
            faults.append(f'{name} differs from the manifest ({os.path.getsize(path)} bytes, {files[name][0]} listed)')

    for fault in faults:
        print(f'FAIL {fault}')
    print(f'{folder}: {same} files equal to the manifest, {repeated} equal but for the time stamp it names')
    print(f'{same + repeated} passed, {len(faults)} failed')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
