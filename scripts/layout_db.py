# Layout database access

import os
import re
import sys

import odb

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
TECH_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
CELL_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
SRAM_256X32 = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SRAM_64X64 = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SRAM_NAMES = (SRAM_256X32, SRAM_64X64)

FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[hl]")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")


def sram_lef(name):
    return os.path.join(KIT, "sg13g2_sram", "lef", name + ".lef")


def load(def_path, extra_lefs=()):
    """Read the kit's views, any extra LEF and one DEF; return the block."""
    for path in (def_path, *extra_lefs):
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
    database = odb.dbDatabase.create()
    for path in (TECH_LEF, CELL_LEF, *(sram_lef(name) for name in SRAM_NAMES), *extra_lefs):
        odb.read_lef(database, path)
    chip = odb.read_def(database.getTech(), def_path)
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{def_path} could not be read")
    return chip.getBlock()


def spare_prefix(level):
    """Name prefix of the spare cells, from the level's flow settings, or None."""
    path = os.path.join("flow", level, "setup.tcl")
    if not os.path.isfile(path):
        return None
    match = re.search(r"^\s*set\s+spare_prefix\s+(\S+)\s*$", open(path).read(), re.M)
    return match.group(1) if match else None


def signal_terms(master):
    return [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]


def is_physical_only(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_TIEHIGH_FILL")


def is_repeater(master):
    terms = signal_terms(master)
    return bool(REPEATER.match(master.getName())) and len(terms) == 2


class Checks:
    """Prints each check as it finishes and counts the results."""

    def __init__(self, title):
        self.title = title
        self.failed = []
        self.passed = []

    def result(self, name, ok, detail):
        (self.passed if ok else self.failed).append(name)
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)

    def crash(self, name, error):
        self.failed.append(name)
        print(f"FAIL  {name}: could not run ({type(error).__name__}: {error})", flush=True)

    def finish(self):
        print(f"{self.title}: {len(self.passed)} passed, {len(self.failed)} failed", flush=True)
        return 1 if self.failed else 0


def progress(text):
    print(text, file=sys.stdout, flush=True)
