# Simulator runs for the checks

import os
import shlex
import subprocess


class SimulationError(Exception):
    pass


# File list with the models as libraries
def write_file_list(build, libraries, sources):
    path = os.path.join(build, "files.f")
    with open(path, "w") as handle:
        for library in libraries:
            handle.write(f"-v {os.path.abspath(library)}\n")
        for source in sources:
            handle.write(f"{os.path.abspath(source)}\n")
    return path


# Simulator run and its log
def run(file_list, log_path, end_marker):
    command = shlex.split(os.environ.get("SIMULATE", ""))
    if not command:
        raise SimulationError("no simulator given (SIMULATE is empty)")
    command.append(file_list)
    timeout = int(os.environ.get("SIMULATE_TIMEOUT", "3600"))
    try:
        with open(log_path, "w") as log:
            completed = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise SimulationError(f"the simulator {command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise SimulationError(f"the simulation ran over {timeout} s")
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    if completed.returncode != 0:
        tail = "; ".join(line.strip() for line in lines[-3:])
        raise SimulationError(f"the simulator ended with exit code {completed.returncode} ({tail})")
    if end_marker not in lines:
        raise SimulationError("the simulation stopped before the testbench's last cycle")
    return lines
