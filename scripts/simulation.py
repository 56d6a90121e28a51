import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELLS = ROOT / "build/checks/cells/asap7_cells.v"
MACROS = [ROOT / "macros/fakeregfile_64x64.v", ROOT / "macros/fakeregfile_32x46.v"]


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


def cell_models():
    generator = ROOT / "scripts/cell_models.py"
    if not CELLS.exists() or CELLS.stat().st_mtime < generator.stat().st_mtime:
        subprocess.run([sys.executable, str(generator), str(CELLS)], check=True)
    return CELLS


def rtl_files():
    design = json.loads((ROOT / "design.json").read_text())
    return [ROOT / name for name in design["files"]]


def simulate(top, sources, work, plusargs, includes=()):
    """Run the simulator on SOURCES and return its exit status and log."""
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    lines = [f"-I{Path(folder).resolve()}" for folder in includes]
    lines += [str(Path(source).resolve()) for source in sources]
    file_list.write_text("\n".join(lines) + "\n")
    log = work / "simulation.log"
    command = [str(ROOT / "tools/simulate.sh"), "--cells", top, str(file_list), str(log)] + list(plusargs)
    status = subprocess.run(command, env=dict(os.environ)).returncode
    text = log.read_text(errors="replace") if log.exists() else ""
    return status, text
