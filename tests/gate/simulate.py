# ------------------------------------------------------------------
# simulate.py : gate-level simulator run with time and log limits
# ------------------------------------------------------------------

import os
import shlex
import subprocess
import time

LOG_LIMIT_BYTES = 20 * 1024 * 1024


def run(command, top, sources, workdir, timeout_s, log_path, plusargs=()):
    """Run command TOP SOURCES PLUSARGS in workdir; return exit code, seconds and log text.

    The exit code is None when the run was stopped at the time limit or the
    log limit.
    """
    words = shlex.split(command) + [top] + [os.path.abspath(source) for source in sources] + list(plusargs)
    start = time.monotonic()
    with open(log_path, "wb") as log:
        log.write((" ".join(words) + "\n").encode())
        log.flush()
        try:
            process = subprocess.Popen(words, cwd=workdir, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        except OSError as error:
            log.write(f"stopped: the simulator did not start: {error}\n".encode())
            return None, 0.0, f"stopped: the simulator did not start: {error}"
        written = 0
        stopped = None
        deadline = start + timeout_s
        os.set_blocking(process.stdout.fileno(), False)
        while True:
            chunk = process.stdout.read(65536)
            if chunk:
                written += len(chunk)
                if written > LOG_LIMIT_BYTES:
                    stopped = f"log passed {LOG_LIMIT_BYTES} bytes"
                else:
                    log.write(chunk)
            elif process.poll() is not None:
                break
            else:
                time.sleep(0.2)
            if stopped is None and time.monotonic() > deadline:
                stopped = f"time limit of {timeout_s} s"
            if stopped:
                process.kill()
                process.wait()
                log.write(f"\nstopped: {stopped}\n".encode())
                break
    seconds = time.monotonic() - start
    text = open(log_path, errors="replace").read()
    return (None if stopped else process.returncode), seconds, text
