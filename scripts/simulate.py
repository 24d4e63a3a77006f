# ---------------------------------------------------------------------------
# simulate.py : file lists and simulator runs of the own checks
# ---------------------------------------------------------------------------
import json
import os
import shlex
import subprocess

KIT_CELLS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                         "platforms/asap7/verilog/stdcell")
ICG_MODEL = os.path.join(KIT_CELLS, "asap7sc7p5t_SEQ_RVT_TT_220101.v")
MACRO_MODELS = ["rtl/models/fakeregfile_128x64.sv", "rtl/models/fakeram7_128x64.sv",
                "rtl/models/fakeram7_256x32.sv"]


def design_files(description="design.json", swaps=()):
    """RTL of the top from its design description, with any file swapped for a copy."""
    files = json.load(open(description))["files"]
    for swap in swaps:
        original, copy = swap.split("=", 1)
        if original not in files:
            raise SystemExit(f"{original} is not a file of {description}")
        files[files.index(original)] = copy
    return files + MACRO_MODELS + [ICG_MODEL]


def simulator_command(given):
    """The command comes from the make include of the tools, never from here."""
    command = given or os.environ.get("CHECK_SIMULATOR")
    if not command or "{files}" not in command or "{top}" not in command:
        raise SystemExit("no simulator command with {files} and {top} (set CHECK_SIMULATOR)")
    return command


def include_args(description="design.json"):
    """The include folders of the design and its bench, as simulator arguments."""
    design = json.load(open(description))
    folders = design.get("inc") or []
    folders += (design.get("bench") or {}).get("inc") or []
    return [f"+incdir+{os.path.abspath(folder)}" for folder in dict.fromkeys(folders)]


def bench_files(description="design.json"):
    """The top-level testbench's files, in compile order."""
    return json.load(open(description))["bench"]["files"]


def bench_plusargs(description="design.json", run_index=0):
    """A bench run's plusargs, with the first clock's period added last as sign-off does."""
    design = json.load(open(description))
    words = shlex.split(design["bench"]["plusargs"][run_index])
    return words + [f"+period_ns={design['clocks'][0]['period_ns']}"]


def run(command, files, top, work_dir, timeout=1800, plusargs=(), includes=()):
    os.makedirs(work_dir, exist_ok=True)
    missing = [f for f in files if not os.path.exists(f)]
    if missing:
        raise SystemExit(f"missing inputs: {' '.join(missing[:5])}")
    file_list = os.path.join(work_dir, "files.f")
    # Include folders go ahead of the sources, plusargs after them.
    with open(file_list, "w") as handle:
        handle.write("\n".join(list(includes) + [os.path.abspath(f) for f in files] + list(plusargs)) + "\n")
    words = [w.format(files=file_list, top=top) for w in shlex.split(command)]
    log_path = os.path.join(work_dir, "run.log")
    with open(log_path, "w") as log:
        result = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode, open(log_path, errors="replace").read(), log_path
