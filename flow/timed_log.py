#!/usr/bin/env python3
"""Run a command and write its output to a log, each line led by the wall time since the start.

Used for runs of hours (the kit's extra DRC rules), so that the log shows how far the run got and when.
Exits with the command's own status; a command that cannot start exits 127.
"""
import argparse
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="file to write")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the command and its arguments, after --")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("timed log: no command")
    start = time.time()
    with open(args.log, "w", buffering=1) as log:
        log.write(f"{time.strftime('%Y-%m-%d %H:%M:%S')} start: {' '.join(command)}\n")
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       errors="replace")
        except OSError as error:
            log.write(f"cannot start: {error}\n")
            sys.exit(127)
        for line in process.stdout:
            log.write(f"{time.time() - start:9.0f}s {line}")
        status = process.wait()
        log.write(f"{time.strftime('%Y-%m-%d %H:%M:%S')} end: status {status} after {time.time() - start:.0f} s\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
