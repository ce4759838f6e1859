#!/usr/bin/env python3
"""A rebuilt hand-off folder against the committed manifest.

  compare_manifest.py MANIFEST.rst FOLDER
"""
import hashlib
import os
import re
import sys


def digest(path, drop=None):
    sha = hashlib.sha256()
    with open(path, 'rb') as data:
        for line in data:
            if drop is None or not line.startswith(drop.encode()):
                sha.update(line)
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
    for name, prefix, normal in re.findall(
            r'^``(\S+)``\n    Differs between builds.*?begin with\s+``(.+?)``.*?SHA-256 is\s+``([0-9a-f]{64})``',
            text, re.M | re.S):
        varying[name] = (prefix, normal)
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

    # Each file byte for byte, or without the lines that the manifest names
    for name in sorted(set(files) - set(found)):
        faults.append(f'{name} is in the manifest but was not rebuilt')
    for name in sorted(set(found) - set(files)):
        faults.append(f'{name} was rebuilt but is not in the manifest')
    for name in sorted(set(files) & set(found)):
        path = os.path.join(folder, name)
        if digest(path) == files[name][1]:
            same += 1
        elif name in varying and digest(path, varying[name][0]) == varying[name][1]:
            repeated += 1
            print(f'note {name} differs only in its lines that begin with {varying[name][0]}, as the manifest says')
        else:
            faults.append(f'{name} differs from the manifest ({os.path.getsize(path)} bytes, {files[name][0]} listed)')

    for fault in faults:
        print(f'FAIL {fault}')
    print(f'{folder}: {same} files equal to the manifest, {repeated} equal but for the lines it names')
    print(f'{same + repeated} passed, {len(faults)} failed')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
