# Command runner

import argparse
import os
import pathlib
import signal
import subprocess
import sys


def run(command, log_path, timeout):
    """Run a command with a time-out; return its exit code, or 'time-out', and its output."""
    # The command runs in a process group of its own, so a time-out ends the tool as well as the shell.
    process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
        code = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        code = "time-out"
    log = output.decode(errors="replace")
    pathlib.Path(log_path).write_text(log)
    return code, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("command")
    args = parser.parse_args()

    # run and show the bench's own lines
    print(f"{args.name}: simulating: {args.command}")
    code, log = run(args.command, args.log, args.timeout)
    lines = log.splitlines()
    for line in lines:
        if line.startswith(args.prefix):
            print(f"{args.name}: {line}")

    # judge by exit code and the bench's single verdict
    verdicts = [line for line in lines if line in (f"{args.prefix} PASS", f"{args.prefix} FAIL")]
    if code != 0 or verdicts != [f"{args.prefix} PASS"]:
        print(f"{args.name}: simulation ended with {code}, see {args.log}")
        print(f"{args.name}: FAIL")
        return 1
    print(f"{args.name}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
