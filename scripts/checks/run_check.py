#!/usr/bin/env python3

import argparse
import os
import pathlib
import signal
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Runs one check and holds it to its verdict line.")
    parser.add_argument("name")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--log")
    if "--" not in sys.argv:
        parser.error("the command follows --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        parser.error("no command given")

    log = pathlib.Path(args.log or f"build/checks/{args.name}.log")
    log.parent.mkdir(parents=True, exist_ok=True)
    reason = None
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            reason = f"cannot start {command[0]}: {error}"
        else:
            try:
                status = process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                reason = f"timed out after {args.timeout} s"
            else:
                if status < 0:
                    reason = f"{command[0]} died of signal {-status}"
                elif status > 128:
                    reason = f"{command[0]} died of signal {status - 128}"

    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        print(line)
    verdicts = [line for line in lines if line.startswith("CHECK ")]
    last = verdicts[-1] if verdicts else ""
    if reason is None:
        if not verdicts:
            reason = f"{command[0]} ended (exit {status}) without a verdict"
        elif last == f"CHECK PASS {args.name}" and lines[-1] == last and status == 0:
            return 0
        elif last.startswith(f"CHECK FAIL {args.name}:"):
            return 1
        else:
            reason = f"{command[0]} ended with exit {status} after '{last}'"
    print(f"CHECK FAIL {args.name}: {reason}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
