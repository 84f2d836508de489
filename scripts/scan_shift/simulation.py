"""Gate-level simulation runs shared by the scan shift and reset checks."""

import os
import shlex
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
CELL_MODELS = REPOSITORY / "tb" / "cells"
SIMULATOR_VARIABLE = "SIMULATE_NETLIST"


def sram_models():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    return [
        kit / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        kit / "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
        kit / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
        kit / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        kit / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]


def simulator():
    command = os.environ.get(SIMULATOR_VARIABLE, "").strip()
    if not command:
        raise SystemExit(f"{SIMULATOR_VARIABLE} is not set; run the check through make")
    return shlex.split(command)


def write_file_list(path, sources, netlist):
    """List the testbench, the netlist, the cell models and the SRAM models."""
    missing = [str(source) for source in list(sources) + [netlist] + sram_models() if not Path(source).is_file()]
    if not CELL_MODELS.is_dir():
        missing.append(str(CELL_MODELS))
    if missing:
        raise SystemExit("missing source: " + ", ".join(missing))
    lines = [str(Path(source).resolve()) for source in sources]
    lines.append(str(Path(netlist).resolve()))
    lines.append(f"-y {CELL_MODELS}")
    lines.append("+libext+.v")
    lines += [f"-v {model}" for model in sram_models()]
    Path(path).write_text("\n".join(lines) + "\n")


def run(file_list, top, log_path, timeout_s, echo_prefixes):
    """Compile and run; echo the testbench's own lines; return exit status and seconds."""
    command = simulator() + ["-f", str(file_list), "--top", top]
    print("simulating: " + " ".join(command), flush=True)
    start = time.monotonic()
    timed_out = threading.Event()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)

        # Stop the whole process group when the time is up
        def stop():
            timed_out.set()
            os.killpg(process.pid, signal.SIGKILL)

        timer = threading.Timer(timeout_s, stop)
        timer.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith(echo_prefixes):
                print(line.rstrip(), flush=True)
        status = process.wait()
        timer.cancel()
        if timed_out.is_set():
            log.write(f"\ntime-out after {timeout_s} s\n")
            print(f"time-out after {timeout_s} s", flush=True)
            status = None
    return status, time.monotonic() - start


def last_line(log_path):
    lines = [line.strip() for line in Path(log_path).read_text(errors="replace").splitlines() if line.strip()]
    marked = [line for line in lines if line.startswith(("SCAN SHIFT ", "RESET XCHECK "))]
    return marked[-1] if marked else ""


def error_lines(log_path):
    words = ("%Error", "Error:", "error:", "Assertion failed", "FATAL", "Fatal")
    return [line.rstrip() for line in Path(log_path).read_text(errors="replace").splitlines()
            if any(word in line for word in words)]


def fail(message):
    print(message, flush=True)
    sys.exit(1)
