"""Time stamps that writers put into hand-off files, and digests without them."""
import fnmatch
import hashlib
import re
import struct

# GDSII records whose first twelve 2-byte fields are the times of change and access
GDS_TIMED_RECORDS = (0x0102, 0x0502)
GDS_END_LIBRARY = 0x0400
COPY_TIME = re.compile(rb', copied \d{4}-\d\d-\d\d \d\d:\d\d UTC')
# What follows the file names on a power report's layout line: the time of the
# copy in the reports of release 1.0, and the DEF's digest in later ones
LAYOUT_NOTE = re.compile(rb', (copied \d{4}-\d\d-\d\d \d\d:\d\d UTC|DEF sha256 [0-9a-f]{64})')


def _lines(path):
    with open(path, 'rb') as data:
        yield from data


def _spef_stamped(path):
    for line in _lines(path):
        if line.startswith(b'*DATE'):
            return line.split(None, 1)[1].strip() not in (b'', b'""')
        if line.startswith(b'*NAME_MAP'):
            break
    return False


def _spef_digest(path):
    sha = hashlib.sha256()
    for line in _lines(path):
        if not line.startswith(b'*DATE'):
            sha.update(line)
    return sha.hexdigest()


def _gds_records(path):
    # Padding after the end of the library comes last, as one piece
    with open(path, 'rb') as data:
        while True:
            head = data.read(4)
            if len(head) < 4:
                yield head, None, b''
                return
            length, kind = struct.unpack('>HH', head)
            if length < 4:
                raise ValueError(f'{path}: record of length {length}')
            yield head, kind, data.read(length - 4)
            if kind == GDS_END_LIBRARY:
                yield b'', None, data.read()
                return


def _gds_stamped(path):
    return any(kind in GDS_TIMED_RECORDS and any(body[:24])
               for _, kind, body in _gds_records(path))


def _gds_digest(path):
    sha = hashlib.sha256()
    for head, kind, body in _gds_records(path):
        if kind in GDS_TIMED_RECORDS:
            body = bytes(24) + body[24:]
        sha.update(head)
        sha.update(body)
    return sha.hexdigest()


def _power_stamped(path):
    return any(line.startswith(b'layout ') and COPY_TIME.search(line) for line in _lines(path))


def _power_digest(path):
    sha = hashlib.sha256()
    for line in _lines(path):
        if line.startswith(b'layout '):
            line = LAYOUT_NOTE.sub(b'', line)
        sha.update(line)
    return sha.hexdigest()


# Pattern, whether the file holds a stamp, digest without it, and the reason and
# the rule as the manifest gives them
RULES = [
    ('*.spef', _spef_stamped, _spef_digest,
     'the extractor writes the time of writing into its ``*DATE`` header line',
     'Without the lines that begin with ``*DATE``'),
    ('*.gds', _gds_stamped, _gds_digest,
     'the stream writer puts the time of writing into the header of the library and of '
     'every structure (the BGNLIB and BGNSTR records)',
     'With the twelve time fields of those records set to zero'),
    ('power_*.rpt', _power_stamped, _power_digest,
     '``make power`` writes the time at which it copied the layout into the report\'s '
     '``layout`` line',
     'With the note after the layout\'s file names taken out of that line (the time of the '
     'copy, or the DEF\'s digest in later reports)'),
]


def rule(name):
    for pattern, stamped, digest, reason, how in RULES:
        if fnmatch.fnmatch(name, pattern):
            return stamped, digest, reason, how
    return None


def stamp_free_digest(name, path):
    """Digest of the file without its writer's time stamp, or None if it has no such rule."""
    found = rule(name)
    return found[1](path) if found else None
