"""Simulator runs of the project's benches"""

import subprocess


def simulate(name, simulator, work, bench, seed):
    """Run the bench of work/files.f and keep its log; return None when the simulator did not run."""
    try:
        result = subprocess.run([simulator, str(work), str(work / "files.f"), bench, str(seed)],
                                capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"{name}: FAIL, the simulator did not run: {error}")
        return None
    (work / "sim.log").write_text(result.stdout + result.stderr)
    return result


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

