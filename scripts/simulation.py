"""Simulator runs of the project's benches"""

import os
import re
import shlex
import subprocess
from pathlib import Path


class NotRun(Exception):
    """The simulator did not start, or did not finish in its time."""


def run(command, work, minutes, cwd=None):
    """Run a simulator command and keep its output in work/sim.log."""
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=minutes * 60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise NotRun(f"the simulator did not run: {error}") from error
    (work / "sim.log").write_text(result.stdout + result.stderr)
    return result


def add_command_argument(parser):
    parser.add_argument("--simulator", default=os.environ.get("CHECKS_SIMULATOR"),
                        help="simulator command, with {files}, {top} and {seed} in its words")


def run_command(simulator, work, bench, seed, minutes):
    """Run the bench of work/files.f in work with a --simulator command."""
    command = [word.format(files=work / "files.f", top=bench, seed=seed) for word in shlex.split(simulator)]
    return run(command, work, minutes, cwd=work)


def simulate(name, simulator, work, bench, seed):
    """Run the bench of work/files.f with a simulator script and keep its log; return None when it did not run."""
    try:
        return run([simulator, str(work), str(work / "files.f"), bench, str(seed)], work, 60)
    except NotRun as error:
        print(f"{name}: FAIL, {error}")
        return None


def write_bench(path, lines, done):
    """Write a bench whose last initial block the lines leave open, ending it with the line that marks its end."""
    lines = lines + [f"    $display(\"{done}\");", "    $finish;", "  end", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def result_lines(output, pattern):
    """The groups of every output line that the pattern matches from its start."""
    matches = (re.match(pattern, line) for line in output.splitlines())
    return [match.groups() for match in matches if match]


def run_failures(result, done):
    """Return the failures of the run itself: a bad exit or a bench that did not finish."""
    failures = []
    if result.returncode != 0:
        failures.append(f"the simulator exited with {result.returncode}")
    if done not in result.stdout:
        failures.append("the bench did not finish")
    return failures


def fail(name, failures, result, done):
    """Print the failures, and the end of the log when the run itself failed; return the exit status."""
    for failure in failures:
        print(f"{name}: {failure}")
    if result.returncode != 0 or done not in result.stdout:
        print("\n".join((result.stdout + result.stderr).splitlines()[-20:]))
    print(f"{name}: FAIL")
    return 1
