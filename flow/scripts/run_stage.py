#!/usr/bin/env python3
# ============================================================================
# run_stage.py
# Reruns a flow stage when its inputs change
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys
import time


def input_digest(paths, command, variables, tools):
    digest = hashlib.sha256()
    for path in paths:
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
    for name in variables:
        digest.update(f"{name}={os.environ.get(name, '')}\0".encode())
    for tool in tools:
        version = subprocess.run(tool, shell=True, capture_output=True, text=True)
        digest.update(version.stdout.encode() + b"\0")
    digest.update("\0".join(pinned_command(command)).encode())
    return digest.hexdigest()


# The cores that a run is pinned to do not change its result, so 'taskset
# -c LIST' is left out of the digest. The thread count stays in.
def pinned_command(command):
    for index in range(len(command) - 2):
        if command[index:index + 2] == ["taskset", "-c"]:
            return command[:index] + command[index + 3:]
    return command


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage")
    parser.add_argument("--dir", required=True, help="stage output folder")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--variables", nargs="*", default=[])
    parser.add_argument("--tools", nargs="*", default=[])
    parser.add_argument("--check", action="store_true", help="fail if the stage would run, and run nothing")
    if "--" not in sys.argv:
        sys.exit("run_stage.py: give the stage's command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        if args.check:
            print(f"FAIL: stage {args.stage} input missing: {' '.join(missing)}")
            return 1
        sys.exit(f"stage {args.stage}: missing input {' '.join(missing)}")

    stamp = os.path.join(args.dir, f"{args.stage}.stamp")
    digest = input_digest(args.inputs, command, args.variables, args.tools)
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    recorded = ""
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            recorded = handle.read().strip()
    if not missing and recorded == digest:
        print(f"stage {args.stage}: up to date")
        return 0

    # A check reads the stage's folder and writes nothing. The digest holds
    # the thread count, so another THREADS also reads as out of date.
    if args.check:
        if missing:
            print(f"FAIL: stage {args.stage} output missing: {' '.join(missing)}")
        else:
            print(f"FAIL: stage {args.stage} is out of date (inputs, command or "
                  f"THREADS={os.environ.get('THREADS', '')} differ from its build)")
        return 1

    os.makedirs(args.dir, exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    log_path = os.path.join(args.dir, f"{args.stage}.log")
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            sys.stdout.write(line)
        status = process.wait()
    elapsed = time.time() - start

    with open(os.path.join(args.dir, f"{args.stage}.time"), "w") as handle:
        handle.write(f"{elapsed:.0f}\n")
    if status != 0:
        print(f"stage {args.stage}: failed with status {status} after {elapsed:.0f} s, log {log_path}")
        return 1
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if missing:
        print(f"stage {args.stage}: did not write {' '.join(missing)}")
        return 1
    with open(stamp, "w") as handle:
        handle.write(digest + "\n")
    print(f"stage {args.stage}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
