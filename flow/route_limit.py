#!/usr/bin/env python3
"""Run nextpnr and stop it when its routing takes longer than a limit."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time

# the first line of routing, for router1 and router2 alike
ROUTING_START = "Info: Routing globals...\n"
POLL_SECONDS = 5
STOPPED_EXIT = 124


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--minutes", type=float, required=True, help="routing time limit")
    parser.add_argument("--log", required=True, help="log file that nextpnr writes with -l")
    parser.add_argument("--stopped", required=True, help="file written when the run is stopped")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- nextpnr-ecp5 and its arguments")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command or args.minutes <= 0:
        parser.error("give a positive --minutes and the command after --")

    if os.path.exists(args.stopped):
        os.remove(args.stopped)
    if os.path.exists(args.log):
        os.remove(args.log)
    process = subprocess.Popen(command)

    routing_since = None
    offset = 0
    progress = "no router report yet"
    while process.poll() is None:
        time.sleep(POLL_SECONDS)
        try:
            with open(args.log, "rb") as log:
                log.seek(offset)
                data = log.read()
        except FileNotFoundError:
            continue
        # keep a partial last line for the next read
        complete = data[:data.rfind(b"\n") + 1]
        offset += len(complete)
        for line in complete.decode(errors="replace").splitlines(keepends=True):
            if routing_since is None and line == ROUTING_START:
                routing_since = time.monotonic()
            if routing_since is None:
                continue
            fields = line.split("|")
            overused = re.search(r" overused=(\d+)", line)
            if len(fields) > 4 and fields[3].strip().isdigit():
                progress = "%s arcs remaining at the last report" % fields[3].strip()
            elif overused:
                progress = "%s wires overused at the last report" % overused.group(1)
        if routing_since is None or time.monotonic() - routing_since < 60 * args.minutes:
            continue

        # The router has no way to give up on its own, so it is stopped here.
        process.send_signal(signal.SIGTERM)
        try:
            process.wait(timeout=60)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
        minutes = (time.monotonic() - routing_since) / 60
        with open(args.stopped, "w") as note:
            note.write("routing stopped after %.1f minutes (limit %g), %s\n" % (minutes, args.minutes, progress))
        print("route_limit: routing stopped after %.1f minutes, limit %g" % (minutes, args.minutes),
              file=sys.stderr)
        return STOPPED_EXIT
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
