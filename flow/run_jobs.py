"""Memory-budgeted job runner"""

import argparse
import os
import re
import signal
import subprocess
import sys
import time
import tomllib

GIB = 1024 ** 3
NO_LIMIT = 1 << 60
CGROUP_FILES = [
    ("/sys/fs/cgroup/memory.max", "/sys/fs/cgroup/memory.current"),
    ("/sys/fs/cgroup/memory/memory.limit_in_bytes", "/sys/fs/cgroup/memory/memory.usage_in_bytes"),
]
OOM_FILES = ["/sys/fs/cgroup/memory.events", "/sys/fs/cgroup/memory/memory.oom_control"]
VERDICT_WORDS = ("SIGNOFF PASS", "SIGNOFF FAIL", "SIGNOFF OPEN", "SIGNOFF PARTIAL", "SIGNOFF ERROR",
                 "own-checks:", ": PASS", ": FAIL")
OPEN_ROW = re.compile(r" own-checks: \S+ OPEN under row (\S+)$")


class Failure(Exception):
    pass


def say(text):
    print(f"jobs: {text}", flush=True)


def gib(amount):
    return f"{amount / GIB:.1f} GB"


def mem_available():
    with open("/proc/meminfo") as stream:
        for line in stream:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) * 1024
    raise Failure("/proc/meminfo gives no MemAvailable")


def container_room():
    """The container's limit less its use, or None where no limit is set."""
    for limit_file, usage_file in CGROUP_FILES:
        if not (os.path.isfile(limit_file) and os.path.isfile(usage_file)):
            continue
        text = open(limit_file).read().strip()
        if text == "max" or int(text) >= NO_LIMIT:
            return None
        return int(text) - int(open(usage_file).read().strip())
    return None


def free_memory():
    room = container_room()
    available = mem_available()
    return available if room is None else min(available, room)


def oom_kills():
    """Out-of-memory kills counted by the kernel, and by the container where it counts them."""
    counts = {}
    with open("/proc/vmstat") as stream:
        for line in stream:
            if line.startswith("oom_kill "):
                counts["kernel"] = int(line.split()[1])
    if "kernel" not in counts:
        raise Failure("/proc/vmstat gives no oom_kill count")
    for path in OOM_FILES:
        if os.path.isfile(path):
            for line in open(path):
                words = line.split()
                if len(words) == 2 and words[0] == "oom_kill":
                    counts["container"] = int(words[1])
    return counts


def tree_memory(session):
    """Proportional and resident memory of every process in a session. The proportional figure shares each
    page among the processes that map it, so the tree's sum counts shared libraries and forked pages once."""
    proportional = resident = 0
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stream:
                fields = stream.read().rsplit(")", 1)[1].split()
            if int(fields[3]) != session:
                continue
            with open(f"/proc/{entry}/smaps_rollup") as stream:
                for line in stream:
                    if line.startswith("Rss:"):
                        resident += int(line.split()[1]) * 1024
                    elif line.startswith("Pss:"):
                        proportional += int(line.split()[1]) * 1024
        except (OSError, IndexError, ValueError):
            continue
    return proportional, resident


class Job:
    def __init__(self, entry, margin):
        self.name = entry["name"]
        self.targets = entry["targets"]
        self.needs = entry.get("needs", [])
        self.after = entry.get("after", [])
        self.peak = float(entry["peak_gb"]) * GIB
        self.reserve = self.peak * margin
        self.process = None
        self.code = None
        self.measured = 0
        self.resident = 0
        self.current = 0
        self.started = None
        self.ended = None
        self.note = ""

    @property
    def waits_on(self):
        return self.needs + self.after


def read_jobs(path, margin, chosen):
    with open(path, "rb") as stream:
        table = tomllib.load(stream)
    jobs = [Job(entry, margin) for entry in table.get("job", [])]
    if not jobs:
        raise Failure(f"{path} lists no job")
    names = [job.name for job in jobs]
    if chosen:
        unknown = sorted(set(chosen) - set(names))
        if unknown:
            raise Failure(f"no job named {', '.join(unknown)} in {path}")
        jobs = [job for job in jobs if job.name in chosen]
        names = [job.name for job in jobs]

        # A partial run takes the jobs that it leaves out as done
        for job in jobs:
            job.needs = [name for name in job.needs if name in names]
            job.after = [name for name in job.after if name in names]
    for job in jobs:
        missing = [name for name in job.waits_on if name not in names]
        if missing:
            raise Failure(f"job {job.name} waits on {', '.join(missing)}, which is not in the run")
    return jobs


def start(job, make, settings, log_dir):
    command = make + job.targets + settings
    log = open(os.path.join(log_dir, f"{job.name}.log"), "w")
    log.write(" ".join(command) + "\n")
    log.flush()
    job.process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    job.started = time.time()
    log.close()


def stop_all(jobs):
    for job in jobs:
        if job.process and job.code is None:
            try:
                os.killpg(job.process.pid, signal.SIGTERM)
            except ProcessLookupError:
                pass


def summary_lines(log_dir, job):
    path = os.path.join(log_dir, f"{job.name}.log")
    if not os.path.isfile(path):
        return []
    return [line.rstrip() for line in open(path, errors="replace")
            if any(word in line for word in VERDICT_WORDS)][-12:]


def open_items(log_dir, job):
    """What a job left open: the sign-off command's open verdict and the pending rows that excused an own check."""
    path = os.path.join(log_dir, f"{job.name}.log")
    if not os.path.isfile(path):
        return []
    found = []
    for line in open(path, errors="replace"):
        row = OPEN_ROW.search(line.rstrip())
        if row:
            found.append(row.group(1))
        elif line.startswith("SIGNOFF OPEN"):
            found.append(f"{job.name} (SIGNOFF OPEN)")
    return found


def run(jobs, args):
    make = args.make.split()
    log_dir = args.log_dir
    os.makedirs(log_dir, exist_ok=True)
    budget = free_memory()
    kills_before = oom_kills()
    say(f"budget {gib(budget)} (memory available {gib(mem_available())}, container room "
        f"{'unlimited' if container_room() is None else gib(container_room())}), margin {args.margin:g}")
    say(f"out-of-memory kills before the run: {kills_before}")
    for job in jobs:
        if job.reserve > budget:
            raise Failure(f"job {job.name} needs {gib(job.reserve)} with its margin, more than the budget")

    by_name = {job.name: job for job in jobs}
    waiting = list(jobs)
    running = []
    interrupted = []

    def on_signal(number, frame):
        interrupted.append(number)
    signal.signal(signal.SIGINT, on_signal)
    signal.signal(signal.SIGTERM, on_signal)

    while waiting or running:
        if interrupted:
            stop_all(running)
            raise Failure("interrupted; the running jobs were stopped")

        # Sample the running jobs and collect those that ended
        for job in list(running):
            job.current, resident = tree_memory(job.process.pid)
            job.measured = max(job.measured, job.current)
            job.resident = max(job.resident, resident)
            code = job.process.poll()
            if code is None:
                continue
            job.code = code
            job.ended = time.time()
            running.remove(job)
            over = " (over its listed peak)" if job.measured > job.peak else ""
            say(f"{job.name} ended with exit code {code} after {(job.ended - job.started) / 60:.1f} min, "
                f"peak {gib(job.measured)}{over} ({gib(job.resident)} resident)")

        # Drop the jobs whose needed jobs failed
        for job in list(waiting):
            failed = [name for name in job.needs if by_name[name].code not in (None, 0)
                      or by_name[name].note]
            if failed:
                job.note = f"not run, {', '.join(failed)} failed"
                waiting.remove(job)
                say(f"{job.name}: {job.note}")

        # Start what is ready and fits, in the listed order
        for job in list(waiting):
            if any(by_name[name].code is None and not by_name[name].note for name in job.waits_on):
                continue
            reserved = sum(other.reserve for other in running)
            growth = sum(max(0, other.reserve - other.current) for other in running)
            free = free_memory()
            if reserved + job.reserve > budget or growth + job.reserve > free:
                continue
            start(job, make, args.settings, log_dir)
            waiting.remove(job)
            running.append(job)
            say(f"{job.name} started: make {' '.join(job.targets)} (reserves {gib(job.reserve)}, "
                f"{gib(budget - reserved - job.reserve)} of the budget left, {gib(free)} free)")

        if waiting and not running:
            blocked = ", ".join(job.name for job in waiting)
            raise Failure(f"{blocked} can never start")
        time.sleep(args.poll)

    kills_after = oom_kills()
    say(f"out-of-memory kills after the run: {kills_after}")

    # Report every job
    with open(os.path.join(log_dir, "summary.tsv"), "w") as table:
        table.write("job\texit_code\tminutes\tpeak_gb\tresident_gb\tlisted_peak_gb\tnote\n")
        for job in jobs:
            minutes = (job.ended - job.started) / 60 if job.ended else 0
            code = "" if job.code is None else job.code
            table.write(f"{job.name}\t{code}\t{minutes:.1f}\t{job.measured / GIB:.2f}\t{job.resident / GIB:.2f}\t{job.peak / GIB:.2f}\t{job.note}\n")
    status = 0
    passed = 0
    left_open = []
    for job in jobs:
        for line in summary_lines(log_dir, job):
            print(f"{job.name}: {line}")
        found = open_items(log_dir, job)
        left_open += found
        if job.code != 0:
            status = 1
            say(f"{job.name}: FAIL ({job.note or f'exit code {job.code}'}), log {log_dir}/{job.name}.log")
        elif found:
            status = 1
            say(f"{job.name}: OPEN ({', '.join(found)}), log {log_dir}/{job.name}.log")
        else:
            passed += 1
    if any(kills_after[key] > kills_before.get(key, 0) for key in kills_after):
        status = 1
        say("FAIL: the kernel killed a process for memory during the run, so this is no release run")
    say(f"{'PASS' if status == 0 else 'FAIL'}: {passed} of {len(jobs)} jobs passed, table in {log_dir}/summary.tsv")
    if status == 0:
        say("partial run, so not signed off" if args.only else "signed off")
    else:
        say("not signed off" + (f", open rows: {', '.join(left_open)}" if left_open else ""))
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", required=True, help="TOML file of [[job]] entries")
    parser.add_argument("--only", default="", help="run these jobs alone, named in one argument")
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--margin", type=float, default=1.2, help="reserve this many times each listed peak")
    parser.add_argument("--make", default="make --no-print-directory")
    parser.add_argument("--poll", type=float, default=2.0, help="seconds between samples")
    parser.add_argument("--dry-run", action="store_true", help="print the jobs and start none")
    parser.add_argument("settings", nargs="*", help="VARIABLE=value for every job's make")
    args = parser.parse_args()
    try:
        jobs = read_jobs(args.jobs, args.margin, args.only.replace(",", " ").split())
        if args.dry_run:
            for job in jobs:
                waits = f", after {', '.join(job.waits_on)}" if job.waits_on else ""
                say(f"{job.name}: make {' '.join(job.targets + args.settings)} (reserves {gib(job.reserve)}{waits})")
            return 0
        return run(jobs, args)
    except Failure as error:
        say(f"FAIL: {error}")
        say("not signed off")
        return 1


if __name__ == "__main__":
    sys.exit(main())
