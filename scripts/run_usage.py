#!/usr/bin/env python3
"""Runs one command and measures what its whole process tree uses.

Every INTERVAL seconds it reads /proc for the command and all its descendants, with every process that carries the
command's tag in its environment (also one whose parent has ended), and writes one row: seconds since the start, processes, summed resident memory in MiB, and the cores
busy since the last row (CPU seconds of the tree over the interval).  At the end it prints the wall time, the
CPU time of the whole tree (from the kernel's account of waited-for children), the peak of the summed resident
memory and the largest single process.

A stop (TERM, INT or HUP) ends the command's whole tree before this script ends.

usage: run_usage.py --output TSV [--interval S] -- COMMAND ...
       run_usage.py --stop PID      ends every descendant of PID and every process with the caller's RUN_STOP_TAG
                                    (TERM, then KILL after ten seconds), not PID itself
"""
import argparse
import os
import resource
import signal
import subprocess
import sys
import time

PAGE = os.sysconf("SC_PAGE_SIZE")
TICKS = os.sysconf("SC_CLK_TCK")


def processes():
    """pid -> (parent, cpu seconds, resident bytes) for every process that can be read"""
    table = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/stat") as handle:
                stat = handle.read()
            with open(f"/proc/{name}/statm") as handle:
                resident = int(handle.read().split()[1]) * PAGE
        except (OSError, IndexError, ValueError):
            continue
        fields = stat[stat.rfind(")") + 2:].split()
        table[int(name)] = (int(fields[1]), (int(fields[11]) + int(fields[12])) / TICKS, resident)
    return table


# every process started under a measured command carries the first variable, and under a step runner the second, so
# that one that leaves the tree (its parent ended, or it was started apart) is still found
TAG = "RUN_USAGE_TAG"
STOP_TAG = "RUN_STOP_TAG"


def tagged(tag, variable=TAG):
    """pids whose environment holds variable=tag"""
    marker = f"{variable}={tag}".encode()
    found = []
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/environ", "rb") as handle:
                if marker in handle.read().split(b"\0"):
                    found.append(int(name))
        except OSError:
            continue
    return found


def tree(table, root, tag=None, variable=TAG):
    """root and all its descendants in table, and with a tag every process that carries it"""
    children = {}
    for pid, (parent, _, _) in table.items():
        children.setdefault(parent, []).append(pid)
    found, todo = [], [root] + ([pid for pid in tagged(tag, variable) if pid in table] if tag else [])
    while todo:
        pid = todo.pop()
        if pid in table and pid not in found:
            found.append(pid)
        todo.extend(children.get(pid, []))
    return found


def stop_tree(root, keep_root=False, tag=None, variable=TAG):
    """TERM to root's tree, then KILL to what is left of it after ten seconds

    The tree is read before the first signal, and again with the tag before the second, so that a process whose
    parent ends first and which is then adopted elsewhere is still ended."""
    pids = set(tree(processes(), root, tag, variable)) - {os.getpid()}
    if keep_root:
        pids.discard(root)

    def send(sig, targets):
        for pid in targets:
            try:
                os.kill(pid, sig)
            except OSError:
                pass

    send(signal.SIGTERM, pids)
    deadline = time.time() + 10
    while time.time() < deadline and pids & set(processes()):
        time.sleep(0.5)
    left = (pids | set(tree(processes(), root, tag, variable))) - {os.getpid()}
    if keep_root:
        left.discard(root)
    send(signal.SIGKILL, left & set(processes()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output")
    parser.add_argument("--stop", type=int)
    parser.add_argument("--interval", type=float, default=5.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.stop:
        stop_tree(args.stop, keep_root=True, tag=os.environ.get(STOP_TAG), variable=STOP_TAG)
        return 0
    if not args.output:
        parser.error("--output is needed")
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")
    start = time.time()
    tag = f"{os.getpid()}-{start:.0f}"
    child = subprocess.Popen(command, env=dict(os.environ, **{TAG: tag}))

    def stop(signum, _frame):
        stop_tree(child.pid, tag=tag)
        sys.exit(128 + signum)

    for sig in (signal.SIGTERM, signal.SIGINT, signal.SIGHUP):
        signal.signal(sig, stop)
    seen = {}          # pid -> last cpu seconds read
    peak, peak_at, largest = 0, 0.0, 0
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.write("seconds\tprocesses\tresident_mib\tcores_busy\n")
        last_time, last_cpu = start, 0.0
        while child.poll() is None:
            time.sleep(args.interval)
            table = processes()
            pids = tree(table, child.pid, tag)
            resident = sum(table[pid][2] for pid in pids)
            largest = max([largest] + [table[pid][2] for pid in pids])
            for pid in pids:
                seen[pid] = table[pid][1]
            cpu = sum(seen.values())
            now = time.time()
            if resident > peak:
                peak, peak_at = resident, now - start
            out.write(f"{now - start:.0f}\t{len(pids)}\t{resident / 2**20:.0f}\t{(cpu - last_cpu) / (now - last_time):.2f}\n")
            out.flush()
            last_time, last_cpu = now, cpu
    wall = time.time() - start
    usage = resource.getrusage(resource.RUSAGE_CHILDREN)
    cpu = usage.ru_utime + usage.ru_stime
    print(f"usage: wall {wall:.0f} s, cpu {cpu:.0f} s ({cpu / wall:.2f} cores on average), "
          f"peak summed resident {peak / 2**30:.2f} GiB at {peak_at:.0f} s, largest process {largest / 2**30:.2f} GiB, "
          f"exit {child.returncode}")
    return child.returncode


if __name__ == "__main__":
    sys.exit(main())
