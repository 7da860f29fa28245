#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys


def digest(inputs, settings):
    sha = hashlib.sha256()
    for path in inputs:
        sha.update(path.encode() + b'\0')
        if os.path.isdir(path):
            for root, dirs, files in sorted(os.walk(path)):
                dirs.sort()
                for name in sorted(files):
                    with open(os.path.join(root, name), 'rb') as handle:
                        sha.update(handle.read())
        else:
            with open(path, 'rb') as handle:
                sha.update(handle.read())
    for setting in sorted(settings):
        sha.update(setting.encode() + b'\0')
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--name', required=True)
    parser.add_argument('--stamp', required=True)
    parser.add_argument('--log', required=True)
    parser.add_argument('--inputs', nargs='*', default=[])
    parser.add_argument('--settings', nargs='*', default=[], help='NAME of environment variables')
    parser.add_argument('--outputs', nargs='*', default=[])
    parser.add_argument('--fail-on', action='append', default=[], help='regular expression of a log line')
    parser.add_argument('command', nargs=argparse.REMAINDER)
    args = parser.parse_args()

    missing = [path for path in args.inputs if not os.path.exists(path)]
    if missing:
        sys.exit(f'{args.name}: missing input {" ".join(missing)}')
    settings = [f'{name}={os.environ.get(name, "")}' for name in args.settings]
    wanted = digest(args.inputs, settings)

    if os.path.exists(args.stamp) and all(os.path.exists(path) for path in args.outputs):
        with open(args.stamp) as handle:
            if handle.read().strip() == wanted:
                print(f'{args.name}: up to date ({wanted[:12]})')
                return
    if os.path.exists(args.stamp):
        os.remove(args.stamp)

    command = args.command[1:] if args.command[:1] == ['--'] else args.command
    os.makedirs(os.path.dirname(args.log) or '.', exist_ok=True)
    print(f'{args.name}: running, log in {args.log}')
    with open(args.log, 'w') as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        sys.exit(f'{args.name}: failed with exit code {status}, see {args.log}')

    patterns = [re.compile(pattern) for pattern in args.fail_on]
    with open(args.log, errors='replace') as log:
        faults = [line.rstrip() for line in log if any(p.search(line) for p in patterns)]
    if faults:
        print('\n'.join(faults[:20]))
        sys.exit(f'{args.name}: {len(faults)} forbidden messages in {args.log}')
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f'{args.name}: did not write {" ".join(missing)}')

    with open(args.stamp, 'w') as handle:
        handle.write(wanted + '\n')


if __name__ == '__main__':
    main()
