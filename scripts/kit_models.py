"""Kit cell models for gate-level simulation"""

import os
import re
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
STORAGE_CELL = re.compile(r"^(SDF|DFF|DHL|DLL)")
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)
MODULE = re.compile(r"^module (\w+)_ASAP7_75t_R\b(.*?)^endmodule", re.MULTILINE | re.DOTALL)
PRIMITIVE = re.compile(r"^primitive .*?^endprimitive\n?", re.MULTILINE | re.DOTALL)


def default_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("FLOW_HOME is not set, so the kit's cell models cannot be found")
    return Path(flow_home) / "platforms/asap7/verilog/stdcell"


THRESHOLDS = ("LVT", "RVT", "SLVT")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
MACROS = ("fakeram_256x64", "fakeregfile_64x64")


def liberty_files(corner, caller, macros=MACROS):
    """Liberty of every threshold flavour at one corner, and the macros' typical views."""
    platform = os.environ.get("FLOW_HOME")
    if not platform:
        raise SystemExit(f"{caller}: FLOW_HOME is not set, so the libraries cannot be found")
    folder = Path(platform) / "platforms/asap7/lib/NLDM"
    files = []
    for threshold in THRESHOLDS:
        for group in LIBERTY_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_*.lib*"))
            if not found:
                raise SystemExit(f"{caller}: no {group} {threshold} library at {corner} in {folder}")
            files.append(found[0])

    # The macros have a typical view alone, which every corner reads
    files += [folder / f"{name}.lib" for name in macros]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise SystemExit(f"{caller}: missing {', '.join(missing)}")
    return files


def _delay_outputs(text, delay_ns):
    def module(match):
        if not STORAGE_CELL.match(match.group(1)):
            return match.group(0)
        return OUTPUT_BUFFER.sub(rf"\1buf #({delay_ns}) (\2, \3);", match.group(0))
    return MODULE.sub(module, text)


def prepare(out_dir, models_dir=None, delay_ns=0.1):
    """Write the models for every threshold flavour and return their paths."""
    models_dir = Path(models_dir) if models_dir else default_dir()
    sources = sorted(models_dir.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise SystemExit(f"no cell models in {models_dir}")
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)

    # Delay flop and latch outputs by 100 ps. With zero delays, a flop behind a clock gate sees its clock a delta
    # cycle late and can capture the value that its neighbour has just launched.
    written = []
    for source in sources:
        text = _delay_outputs(source.read_text(), delay_ns)
        for flavour in FLAVOURS:
            body = text if flavour == "R" else PRIMITIVE.sub("", text).replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            target = out_dir / source.name.replace("RVT", {"R": "RVT", "L": "LVT", "SL": "SLVT"}[flavour])
            target.write_text(body)
            written.append(target)

    # Physical-only cells, empty in every flavour
    empty = models_dir / "empty.v"
    if empty.exists():
        text = empty.read_text()
        for flavour in FLAVOURS:
            target = out_dir / f"empty_{flavour}.v"
            target.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            written.append(target)
    return written
