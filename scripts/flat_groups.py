#!/usr/bin/env python3
"""Runs groups of sign-off checks on the flat layouts side by side, within a memory budget.

Each group is one `make signoff-flat-group` (a sign-off run with --only, in a folder of its own), and
each reads the flat layout for itself, so the groups' memory adds up. A group starts while the
estimated peaks of the running groups and its own fit the budget, and while the memory that the
machine has free covers what the running groups may still take beyond their present use and the new
group's peak; the first pending group in the given order that fits starts. While a hold file exists
(make signoff's hierarchical steps are running beside the groups), the budget is lowered by the
hold's estimate. Every group runs to its end: the script fails when a group fails, and prints each
group's time and measured peak resident memory (the group's whole process tree).

Usage: flat_groups.py --memory-gb 44 [--hold FILE --hold-gb 26] --log-dir DIR
           VARIANT.NAME=CHECKS:GB:CORES ...
"""
import argparse
import os
import subprocess
import sys
import time

POLL_S = 15
# with nothing running and no hold, a pending group that has not found its memory for this long fails the run
STARVED_S = 3600
# free memory kept aside beyond the estimates, for the page cache and the sampling's blind spots
MARGIN_MB = 1024


def processes():
    """pid -> (parent pid, resident MB) of every process"""
    table = {}
    for entry in os.listdir('/proc'):
        if not entry.isdigit():
            continue
        try:
            with open(f'/proc/{entry}/stat') as handle:
                parent = int(handle.read().rsplit(')', 1)[1].split()[1])
            rss = 0
            with open(f'/proc/{entry}/status') as handle:
                for line in handle:
                    if line.startswith('VmRSS:'):
                        rss = int(line.split()[1]) // 1024
        except (OSError, IndexError, ValueError):
            continue
        table[int(entry)] = (parent, rss)
    return table


def tree_rss(root, table):
    """resident MB of a process and all its descendants"""
    children = {}
    for pid, (parent, _) in table.items():
        children.setdefault(parent, []).append(pid)
    total, stack = 0, [root]
    while stack:
        pid = stack.pop()
        total += table.get(pid, (0, 0))[1]
        stack.extend(children.get(pid, []))
    return total


def available_mb():
    with open('/proc/meminfo') as handle:
        for line in handle:
            if line.startswith('MemAvailable:'):
                return int(line.split()[1]) // 1024
    raise RuntimeError('no MemAvailable in /proc/meminfo')


def parse_group(text):
    try:
        key, rest = text.split('=', 1)
        variant, name = key.split('.', 1)
        checks, gb, cores = rest.rsplit(':', 2)
        return {'variant': variant, 'name': name, 'checks': checks, 'gb': int(gb), 'cores': int(cores)}
    except ValueError:
        sys.exit(f'flat_groups: cannot read group "{text}", expected VARIANT.NAME=CHECKS:GB:CORES')


def stamp():
    return time.strftime('%H:%M:%S')


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--memory-gb', type=int, required=True)
    parser.add_argument('--hold', help='while this file exists, the budget is lowered by --hold-gb')
    parser.add_argument('--hold-gb', type=int, default=0)
    parser.add_argument('--log-dir', required=True)
    parser.add_argument('--make', default='make')
    parser.add_argument('groups', nargs='+')
    args = parser.parse_args()

    pending = [parse_group(text) for text in args.groups]
    for group in pending:
        if group['gb'] > args.memory_gb:
            sys.exit(f"flat_groups: {group['variant']}.{group['name']} needs {group['gb']} GB, over the budget")
    running, ended = [], []
    start_all = idle_since = time.time()
    while pending or running:
        table = processes()
        for group in running:
            group['peak'] = max(group['peak'], tree_rss(group['process'].pid, table))
        for group in [group for group in running if group['process'].poll() is not None]:
            running.remove(group)
            group['minutes'] = (time.time() - group['start']) / 60
            group['rc'] = group['process'].returncode
            ended.append(group)
            print(f"{stamp()} flat {group['variant']} {group['name']}: exit {group['rc']} after "
                  f"{group['minutes']:.0f} min, peak {group['peak'] / 1024:.1f} GB "
                  f"(estimate {group['gb']} GB)", flush=True)
        held = args.hold and os.path.exists(args.hold)
        budget = args.memory_gb - (args.hold_gb if held else 0)
        for group in list(pending):
            used = sum(other['gb'] for other in running)
            # what the running groups may still take beyond their present use
            growth = sum(max(0, other['gb'] * 1024 - tree_rss(other['process'].pid, table)) for other in running)
            free = available_mb() - growth - MARGIN_MB
            if used + group['gb'] > budget or free < group['gb'] * 1024:
                continue
            log = os.path.join(args.log_dir, f"ofdm_cfr_flat-{group['variant']}.{group['name']}.make.log")
            command = args.make.split() + ['--no-print-directory', 'signoff-flat-group', f"VARIANT={group['variant']}",
                                           f"FLAT_GROUP={group['name']}", f"FLAT_CHECKS={group['checks']}",
                                           f"FLAT_GROUP_CORES={group['cores']}"]
            print(f"{stamp()} flat {group['variant']} {group['name']} starts on {group['cores']} cores: "
                  f"{group['gb']} GB beside {used} GB of estimates, budget {budget} GB, "
                  f"{free / 1024:.1f} GB free after the running groups' growth", flush=True)
            with open(log, 'w') as handle:
                group['process'] = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT)
            group['start'], group['peak'] = time.time(), 0
            pending.remove(group)
            running.append(group)
            table = processes()
        if running or held:
            idle_since = time.time()
        elif pending and time.time() - idle_since > STARVED_S:
            names = ' '.join(f"{group['variant']}.{group['name']}" for group in pending)
            print(f"{stamp()} flat groups: {names} found no memory for {STARVED_S // 60} min with nothing running "
                  f"({available_mb() / 1024:.1f} GB free); they did not run", flush=True)
            for group in pending:
                group.update(rc='not run', minutes=0, peak=0)
                ended.append(group)
            pending = []
        if pending or running:
            time.sleep(POLL_S)

    failed = [group for group in ended if group['rc'] != 0]
    print(f"flat groups: {len(ended)} ran in {(time.time() - start_all) / 60:.0f} min, {len(failed)} failed")
    for group in ended:
        print(f"  {group['variant']:8s} {group['name']:9s} exit {group['rc']}  {group['minutes']:4.0f} min  "
              f"peak {group['peak'] / 1024:5.1f} GB  estimate {group['gb']} GB  {group['cores']} cores")
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
