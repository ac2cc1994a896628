#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def gds_digest(path):
    digest = hashlib.sha256()
    dated = 0
    with open(path, 'rb') as stream:
        data = stream.read()
    position = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f'{path}: record header cut short at byte {position}')
        length, kind = struct.unpack_from('>HB', data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f'{path}: bad record length {length} at byte {position}')
        record = bytearray(data[position:position + length])
        # The stream dates its library and each cell with the time of writing, so those dates
        # are zeroed and every other byte is digested as written.
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f'{path}: date record of {length} bytes at byte {position}')
            record[4:28] = bytes(24)
            dated += 1
        digest.update(record)
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f'{path}: no ENDLIB record')
    # Padding after ENDLIB is kept in the digest
    digest.update(data[position:])
    return digest.hexdigest(), dated


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--label', action='append', default=[],
                        help='NAME=PATH, printed as NAME; PATH may also be given alone')
    parser.add_argument('--check', help='a file of earlier lines to compare with')
    parser.add_argument('paths', nargs='*')
    args = parser.parse_args()

    entries = [(path, path) for path in args.paths]
    for item in args.label:
        name, _, path = item.partition('=')
        entries.append((name, path))
    if not entries:
        parser.error('no file given')

    lines = []
    for name, path in entries:
        if path.endswith('.gds'):
            value, dated = gds_digest(path)
            lines.append(f'{value}  gds-dates-zeroed  {name}')
        else:
            lines.append(f'{file_digest(path)}  bytes  {name}')
    print('\n'.join(lines))

    if args.check:
        expected = {}
        with open(args.check) as listing:
            for line in listing:
                if line.strip() and not line.startswith('#'):
                    value, kind, name = line.split()
                    expected[name] = (value, kind)
        failed = []
        for line in lines:
            value, kind, name = line.split()
            if name not in expected:
                failed.append(f'{name} is not in {args.check}')
            elif expected[name] != (value, kind):
                failed.append(f'{name} differs from {args.check}')
        if failed:
            print('LAYOUT DIGEST FAILED')
            print('\n'.join(failed))
            sys.exit(1)
        print(f'LAYOUT DIGEST PASSED: {len(lines)} files equal to {args.check}')


if __name__ == '__main__':
    main()
