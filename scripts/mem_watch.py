#!/usr/bin/env python3
"""Memory of a long run, sampled from /proc.

Every --interval seconds it writes one line to --log: the time, the machine's
used memory (MemTotal - MemAvailable, which leaves the page cache out), and
the resident memory of each watched process tree (a process and all that it
started), named by --watch NAME=PID. It also writes the largest processes of
the sample with their command, so that a peak can be traced to a check. It
stops when every watched process has ended, or on SIGTERM, and then prints the
peaks: the machine's used memory and each tree's, with their times.

Resident memory counts pages shared between processes once for each of them,
so a tree's figure is an upper bound; the machine's used memory is exact but
holds whatever else ran beside.
"""
import argparse
import os
import signal
import sys
import time


def meminfo():
    values = {}
    with open("/proc/meminfo") as f:
        for line in f:
            key, rest = line.split(":", 1)
            values[key] = int(rest.split()[0])
    return values["MemTotal"], values["MemAvailable"]


def processes():
    """pid -> (ppid, rss in kB, command)"""
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        pid = int(entry)
        try:
            with open(f"/proc/{pid}/stat") as f:
                stat = f.read()
            ppid = int(stat[stat.rindex(")") + 2:].split()[1])
            rss = 0
            with open(f"/proc/{pid}/status") as f:
                for line in f:
                    if line.startswith("VmRSS:"):
                        rss = int(line.split()[1])
                        break
            with open(f"/proc/{pid}/cmdline", "rb") as f:
                command = f.read().replace(b"\0", b" ").decode(errors="replace").strip()
        except (OSError, ValueError):
            continue
        table[pid] = (ppid, rss, command)
    return table


def tree_of(pid, table, roots):
    seen = 0
    while pid in table and seen < 256:
        if pid in roots:
            return roots[pid]
        pid = table[pid][0]
        seen += 1
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--watch", action="append", default=[], help="NAME=PID, repeatable")
    parser.add_argument("--log", required=True)
    parser.add_argument("--interval", type=float, default=15.0)
    parser.add_argument("--top", type=int, default=4, help="largest processes written each sample")
    args = parser.parse_args()

    roots = {}
    for item in args.watch:
        name, _, pid = item.partition("=")
        if not name or not pid.isdigit():
            sys.exit(f"mem_watch: --watch wants NAME=PID, not {item!r}")
        roots[int(pid)] = name
    if not roots:
        sys.exit("mem_watch: nothing to watch")

    stop = []
    signal.signal(signal.SIGTERM, lambda *_: stop.append(1))
    total, _ = meminfo()
    peak_used = (0, "")
    peaks = {name: (0, "") for name in roots.values()}
    start = time.time()
    with open(args.log, "w") as log:
        log.write(f"# memory every {args.interval:g} s, in GiB; "
                  f"machine total {total / 1048576:.1f} GiB\n")
        log.write("# time elapsed_min used_GiB " + " ".join(f"{n}_GiB" for n in roots.values()) + " | largest\n")
        while not stop:
            table = processes()
            if not any(pid in table for pid in roots):
                break
            _, available = meminfo()
            used = (total - available) / 1048576
            sums = {name: 0 for name in roots.values()}
            for pid, (ppid, rss, command) in table.items():
                name = tree_of(pid, table, roots)
                if name:
                    sums[name] += rss
            stamp = time.strftime("%H:%M:%S")
            if used > peak_used[0]:
                peak_used = (used, stamp)
            for name, kb in sums.items():
                if kb / 1048576 > peaks[name][0]:
                    peaks[name] = (kb / 1048576, stamp)
            largest = sorted(table.items(), key=lambda item: -item[1][1])[:args.top]
            shown = "; ".join(f"{rss / 1048576:.1f} {command[:90]}" for _, (_, rss, command) in largest)
            log.write(f"{stamp} {(time.time() - start) / 60:.1f} {used:.1f} "
                      + " ".join(f"{sums[n] / 1048576:.1f}" for n in roots.values()) + f" | {shown}\n")
            log.flush()
            for _ in range(int(args.interval * 10)):
                if stop:
                    break
                time.sleep(0.1)
        summary = (f"peak machine memory used {peak_used[0]:.1f} GiB of {total / 1048576:.1f} at {peak_used[1]}; "
                   + "; ".join(f"{name} {gb:.1f} GiB at {when}" for name, (gb, when) in peaks.items())
                   + f"; sampled for {(time.time() - start) / 60:.0f} min")
        log.write("# " + summary + "\n")
    print("mem_watch: " + summary)


if __name__ == "__main__":
    main()
