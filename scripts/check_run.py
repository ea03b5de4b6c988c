"""Steps common to the project's own checks."""

import json
import os
import re
import shlex
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class CheckError(Exception):
    """A check that could not run or whose output could not be read."""


def kit_models():
    """Verilog models of the kit's cells and of the two memories, read where the kit lies."""
    try:
        kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    except KeyError:
        raise CheckError("PDK_ROOT is not set")
    models = [
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]
    return existing(models)


def design():
    return json.loads((ROOT / "design.json").read_text())


def rtl_files(replacements=()):
    """The RTL files of design.json, each replaced by a file of the same name where one is given."""
    files = existing([ROOT / name for name in design()["files"]])
    by_name = {path.name: path for path in replacements}
    unknown = set(by_name) - {path.name for path in files}
    if unknown:
        raise CheckError(f"no RTL file of the name {', '.join(sorted(unknown))}")
    return [by_name.get(path.name, path) for path in files]


def bench_includes():
    """Include folders of design.json's bench, where the testbenches find their shared harness."""
    folders = [(ROOT / name).resolve() for name in design()["bench"].get("inc") or []]
    missing = [str(folder) for folder in folders if not folder.is_dir()]
    if missing:
        raise CheckError(f"missing include folder {', '.join(missing)}")
    return folders


def existing(paths):
    paths = [Path(path).resolve() for path in paths]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")
    return paths


def patched_copies(patch, folder):
    """Copies of the RTL files that a unified diff names, with the diff applied."""
    names = re.findall(r"^\+\+\+ b/(\S+)", patch.read_text(), re.M)
    if not names:
        raise CheckError(f"{patch} names no file")
    shutil.rmtree(folder, ignore_errors=True)
    for name in names:
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, folder / name)
    result = subprocess.run(["patch", "-p1", "-s", "-i", str(patch)], cwd=folder, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return [folder / name for name in names]


def run(command, log, timeout, cwd=ROOT, env=None):
    """Runs a command with a time limit, keeps its output in log and returns it; a failed run raises. Sessions that
    start side by side pass their own environment."""
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(command, cwd=cwd, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                errors="replace", timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        log.write_text(output if isinstance(output, str) else output.decode(errors="replace"))
        raise CheckError(f"no answer after {timeout} s, see {log}")
    except OSError as error:
        raise CheckError(f"cannot start {command[0]}: {error}")
    log.write_text(result.stdout)
    if result.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} ended with exit {result.returncode}, see {log}")
    return result.stdout


def simulate(work, top, files, plusargs, timeout, defines=(), trace=None, seed=1):
    """Runs one simulation through the command that the tool include gives in SIMULATE.

    SIMULATE holds the simulator's command with the fields {work}, {files} and {top}; {files} is a list of
    source files, one a line, after the bench's include folders as +incdir+ lines. With trace, the command is
    SIMULATE_TRACE, which also dumps every signal to the VCD file {trace} and draws from the seed {seed}."""
    variable = "SIMULATE_TRACE" if trace else "SIMULATE"
    template = os.environ.get(variable, "").strip()
    if not template:
        raise CheckError(f"{variable} is not set; run the check through make")
    work = Path(work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    sources = []
    if defines:
        header = work / "defines.sv"
        header.write_text("".join(f"`define {name}\n" for name in defines))
        sources.append(header)
    sources.extend(files)
    file_list = work / f"{top}.f"
    file_list.write_text("".join(f"+incdir+{folder}\n" for folder in bench_includes()) +
                         "".join(f"{path}\n" for path in sources))
    command = [word.format(work=work, files=file_list, top=top, trace=trace, seed=seed)
               for word in shlex.split(template)]
    return run(command + list(plusargs), work / f"{top}.log", timeout)


def results(text):
    """The RESULT lines of a testbench as a dictionary of lists of words."""
    found = {}
    for line in text.splitlines():
        match = re.match(r"RESULT (\w+)((?: \S+)*)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2).split()
    return found


def number(found, key, index=0, kind=int):
    try:
        return kind(found[key][index])
    except (KeyError, IndexError, ValueError):
        raise CheckError(f"no readable {key} in the output")


def report(name, passed, figure):
    print(f"{name}: {'PASS' if passed else 'FAIL'} {figure}")
    return 0 if passed else 1


def report_error(name, error):
    print(f"{name}: FAIL cannot run: {error}")
    return 2
