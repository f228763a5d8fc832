#!/usr/bin/env python3
"""Liberty files of the flow against sign-off"""

import argparse
import glob
import hashlib
import os
import re
import sys

FLOW_READ = re.compile(r"^read (\S+) generated-by: ")
SYNTH_READ = re.compile(r"^read liberty (\S+)$")
WROTE = re.compile(r"^wrote (\S+)$")
LIBERTY_NAME = re.compile(r"\S+\.lib(?:\.gz)?\b")
CORNER_NAME = re.compile(r"(?:^|_)(slow|typ|fast)(?=_|\.lib)")
REVISION = re.compile(r"^\s*revision\s*:\s*\"?(?:\$Revision:\s*)?([^\"$;]+?)\s*\$?\"?\s*;", re.M)
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", re.M)
ROLE_OF_NAME = {"slow": "slow", "typ": "typical", "fast": "fast"}
NAME_OF_ROLE = {role: name for name, role in ROLE_OF_NAME.items()}
ROLE_ORDER = ("slow", "typical", "fast")

# Steps of every level and the corners whose files each one reads, as the
# flow scripts load them: one corner through flow_read_liberty, slow and fast
# through flow_read_corners, one corner for each timing view
LEVEL_STEPS = [
    ("synth", ("slow",)),
    ("floorplan", ("slow",)),
    ("scan", ("slow",)),
    ("place", ("slow",)),
    ("cts", ("slow", "fast")),
    ("route", ("slow", "fast")),
    ("extract_route", ("slow",)),
    ("eco", ("slow", "fast")),
    ("extract_final", ("slow",)),
    ("sdc", ("slow",)),
]
VIEW_STEPS = [
    ("abstract", ()),
    ("view_slow", ("slow",)),
    ("view_typ", ("typical",)),
    ("view_fast", ("fast",)),
]


class Results:
    def __init__(self, title):
        self.title = title
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)

    def note(self, name, detail):
        print(f"NOTE  {name}: {detail}", flush=True)

    def finish(self):
        ok = self.failed == 0 and self.passed > 0
        print(f"{self.title}: {'PASS' if ok else 'FAIL'}, {self.passed} passed, {self.failed} failed", flush=True)
        return 0 if ok else 1


class Files:
    """Checksums and cell names of Liberty files, each read once."""

    def __init__(self):
        self.sums = {}
        self.cells = {}

    def md5(self, path):
        if path not in self.sums:
            digest = hashlib.md5()
            with open(path, "rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    digest.update(block)
            self.sums[path] = digest.hexdigest()
        return self.sums[path]

    def revision(self, path):
        with open(path, errors="replace") as stream:
            match = REVISION.search("".join(stream.readline() for _ in range(100)))
        return f"revision {match.group(1)}" if match else "no revision line"

    def describe(self, path):
        return f"{path} ({self.revision(path)}, md5 {self.md5(path)[:8]})"

    def cell_names(self, path):
        if path not in self.cells:
            with open(path, errors="replace") as stream:
                self.cells[path] = set(CELL.findall(stream.read()))
        return self.cells[path]


def resolve(path, root):
    return os.path.realpath(path if os.path.isabs(path) else os.path.join(root, path))


def corner_role(path):
    """Corner role of a Liberty file by the corner word in its name."""
    names = set(CORNER_NAME.findall(os.path.basename(path)))
    if len(names) != 1:
        return None
    return ROLE_OF_NAME[names.pop()]


def placed_masters(def_path):
    masters = set()
    inside = found = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = found = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                if len(words) < 3:
                    raise ValueError(f"{def_path}: unreadable component line: {line.strip()}")
                masters.add(words[2])
    if not found or not masters:
        raise ValueError(f"{def_path} has no COMPONENTS section")
    return masters


def tcl_words(text):
    """Words of a Tcl list of quoted, braced or bare words, without substitution."""
    words = []
    index = 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index == len(text):
            return words
        if text[index] == '"':
            end = index + 1
            word = []
            while end < len(text) and text[end] != '"':
                if text[end] == "\\" and end + 1 < len(text):
                    end += 1
                word.append(text[end])
                end += 1
            if end == len(text):
                raise ValueError("unterminated quoted word")
            words.append("".join(word))
            index = end + 1
        elif text[index] == "{":
            depth, end = 1, index + 1
            while end < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            if depth:
                raise ValueError("unterminated braced word")
            words.append(text[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
        if any(mark in words[-1] for mark in "$[]"):
            raise ValueError(f"word with a substitution: {words[-1]}")


def tcl_setting(text, name, default=None):
    """Words of one `set NAME` line of a script: a [list ...], a braced list or one quoted word."""
    text = text.replace("\\\n", " ")
    values = re.findall(rf"^set {re.escape(name)} (.*)$", text, re.M)
    if not values and default is not None:
        return default
    if len(values) != 1:
        raise ValueError(f"{len(values)} lines set {name}")
    value = values[0].strip()
    if value.startswith("[list ") and value.endswith("]"):
        return tcl_words(value[6:-1])
    if value.startswith("{") and value.endswith("}"):
        return tcl_words(value[1:-1])
    if value.startswith('"') and value.endswith('"'):
        words = tcl_words(value)
        if len(words) == 1:
            return words
    raise ValueError(f"{name} is set to neither a list nor one word: {value[:80]}")


def tcl_words_pairs(words):
    if len(words) % 2:
        raise ValueError("::so::vars holds an odd number of words")
    return dict(zip(words[0::2], words[1::2]))


def read_signoff(run, root, files, results, label):
    """Liberty files of each corner role in the timing scripts of one sign-off run."""
    timing = os.path.join(run, "timing")
    scripts = sorted(glob.glob(os.path.join(timing, "*", "*", "sta.tcl")))
    modes = sorted(entry for entry in os.listdir(timing) if os.path.isdir(os.path.join(timing, entry))) \
        if os.path.isdir(timing) else []
    if not modes:
        results.item(f"{label}/timing", False, f"no mode folders under {timing}")
        return None
    corners = sorted({os.path.basename(os.path.dirname(script)) for script in scripts},
                     key=lambda corner: (ROLE_ORDER.index(corner_role(corner)) if corner_role(corner) else 3, corner))
    missing = [os.path.join(timing, mode, corner, "sta.tcl") for mode in modes for corner in corners
               if not os.path.isfile(os.path.join(timing, mode, corner, "sta.tcl"))]
    if not corners or missing:
        results.item(f"{label}/timing", False,
                     f"missing sta.tcl: {', '.join(missing) if missing else 'none under ' + timing}")
        return None

    roles = {}
    for corner in corners:
        lists = {}
        role = None
        written = min(os.stat(os.path.join(timing, mode, corner, "sta.tcl")).st_mtime for mode in modes)
        for mode in modes:
            script = os.path.join(timing, mode, corner, "sta.tcl")
            try:
                with open(script) as stream:
                    text = stream.read()
                settings = tcl_words_pairs(tcl_setting(text, "::so::vars"))
                libs = tcl_setting(text, "::so::libs")
                script_root = tcl_setting(text, "::so::root", default=[root])
            except (OSError, ValueError) as error:
                results.item(f"{label}/{corner}", False, f"{script}: {error}")
                break
            if settings.get("SIGNOFF_CORNER") != corner or settings.get("SIGNOFF_MODE") != mode:
                results.item(f"{label}/{corner}", False, f"{script} is set up for corner "
                             f"{settings.get('SIGNOFF_CORNER')} in mode {settings.get('SIGNOFF_MODE')}")
                break
            if not libs:
                results.item(f"{label}/{corner}", False, f"{script} names no Liberty file")
                break
            role = settings.get("SIGNOFF_ROLE")
            lists[mode] = [resolve(path, script_root[0]) for path in libs]
        else:
            if role not in NAME_OF_ROLE:
                results.item(f"{label}/{corner}", False, f"unknown corner role {role}")
                continue
            if role in roles:
                results.item(f"{label}/{corner}", False,
                             f"a second corner of role {role} beside {roles[role]['corner']}")
                continue
            listed = sorted({path for mode in modes for path in lists[mode]})
            problems = []
            differ = [mode for mode in modes if sorted(set(lists[mode])) != sorted(set(lists[modes[0]]))]
            if differ:
                problems.append(f"mode {differ[0]} reads other Liberty files than mode {modes[0]}")
            absent = [path for path in listed if not os.path.isfile(path)]
            if absent:
                problems.append(f"files not there: {' '.join(absent)}")
            listed = [path for path in listed if path not in absent]

            # A file newer than the timing scripts is not the one that sign-off timed with.
            late = [path for path in listed if os.stat(path).st_mtime > written]
            if late:
                problems.append(f"files written after the timing scripts: {' '.join(late)}")
            astray = [path for path in listed if corner_role(path) != role]
            if astray:
                problems.append(f"files named for another corner than {role}: {' '.join(astray)}")
            roles[role] = {"corner": corner, "files": listed}
            files_text = ", ".join(f"{path} {files.md5(path)}" for path in listed)
            results.item(f"{label}/{corner}", not problems,
                         "; ".join(problems) if problems else f"role {role}, modes {' '.join(modes)}: {files_text}")
    return roles


def read_log(path, root):
    """Liberty reads, written files and unparsed Liberty lines of one step's log."""
    reads, wrote, unparsed = [], [], []
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            match = SYNTH_READ.match(line)
            if match:
                reads.append((number, match.group(1), resolve(match.group(1), root)))
                continue
            match = FLOW_READ.match(line)
            if match:
                if LIBERTY_NAME.fullmatch(match.group(1)):
                    reads.append((number, match.group(1), resolve(match.group(1), root)))
                continue
            match = WROTE.match(line)
            if match:
                wrote.append(resolve(match.group(1), root))
                continue
            if LIBERTY_NAME.search(line):
                unparsed.append((number, line.strip()))
    return reads, wrote, unparsed


def check_step(results, files, label, log, roles_expected, signoff, masters, root, black_box=None, writes=None):
    """One step's Liberty files at each corner against the sign-off's files of that corner."""
    if not os.path.isfile(log):
        results.item(label, False, f"missing log {log}")
        return
    reads, wrote, unparsed = read_log(log, root)
    if unparsed:
        shown = "; ".join(f"line {number}: {text[:120]}" for number, text in unparsed[:3])
        results.item(label, False, f"{len(unparsed)} unparsed lines naming Liberty files in {log} ({shown})")
        return
    log_time = os.stat(log).st_mtime
    if writes is not None:
        written = [path for path in wrote if writes in (path, os.path.basename(path))]
        if not written:
            results.item(label, False, f"{log} does not write {writes}")
            return
        if os.path.isfile(written[0]) and os.stat(written[0]).st_mtime > log_time + 1.0:
            results.item(label, False, f"{written[0]} was written again after {log}")
            return

    by_role = {}
    for number, given, path in reads:
        role = corner_role(given)
        if role is None:
            results.item(label, False, f"line {number} of {log}: no single corner in the name {given}")
            return
        by_role.setdefault(role, {})[path] = given
    if not roles_expected and not by_role:
        results.item(label, True, "reads no Liberty file")
        return
    for role in sorted(set(by_role) - set(roles_expected)):
        results.item(f"{label}/{role}", False, f"reads {role} files, which this step must not: "
                     f"{' '.join(sorted(by_role[role].values()))}")

    for role in roles_expected:
        item = f"{label}/{role}"
        read = by_role.get(role, {})
        if not read:
            results.item(item, False, f"{log} reads no {role} Liberty file")
            continue
        if role not in signoff:
            results.item(item, False, f"the sign-off run has no {role} corner")
            continue
        allowed = signoff[role]["files"]
        required = [path for path in allowed if files.cell_names(path) & masters
                    and not (black_box and path.startswith(black_box + os.sep))]
        problems = []
        matched = set()
        for path, given in sorted(read.items()):
            if not os.path.isfile(path):
                problems.append(f"reads {given}, which is not there")
                continue
            if path in allowed:
                if os.stat(path).st_mtime > log_time:
                    problems.append(f"{given} was written again after this step ran")
                continue
            same_name = [other for other in allowed if os.path.basename(other) == os.path.basename(path)]
            if same_name:
                other = same_name[0]
                matched.add(other)
                kind = "same content" if files.md5(other) == files.md5(path) else "other content"
                problems.append(f"reads {files.describe(path)} where sign-off reads {files.describe(other)}, "
                                f"{kind}")
            else:
                problems.append(f"reads {files.describe(path)}, which sign-off's {role} corner does not")
        for path in required:
            if path not in read and path not in matched:
                problems.append(f"does not read sign-off's {path}")
        if problems:
            results.item(item, False, "; ".join(problems))
        else:
            listed = ", ".join(f"{os.path.basename(path)} {files.md5(path)[:8]}" for path in sorted(read))
            results.item(item, True, f"as sign-off: {listed}")


def unused_files(results, files, label, signoff, masters, level):
    for role in ROLE_ORDER:
        entry = signoff.get(role, {"files": []})
        for path in entry["files"]:
            if not files.cell_names(path) & masters:
                results.note(f"{label}/{entry['corner']}", f"{os.path.basename(path)} holds no cell placed in "
                             f"{level}, so no step needs to read it")


def other_logs(results, build, level, steps, root):
    known = {name for name, _ in steps}
    for log in sorted(glob.glob(os.path.join(build, "logs", "*.log"))):
        name = os.path.splitext(os.path.basename(log))[0]
        if name in known:
            continue
        reads, _, unparsed = read_log(log, root)
        if reads or unparsed:
            results.note(f"{level}/{name}", "reads Liberty files but is not a step that this check compares")


def main():
    parser = argparse.ArgumentParser(
        description="Compare the Liberty files that each flow step read with those of the sign-off run's "
                    "timing scripts. Without --partition-build the level is a partition, whose abstract and "
                    "timing-view steps are compared too. With it the level is the top, and each partition "
                    "view that its sign-off reads is traced to the step that wrote it.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True, help="the level's build folder, with logs/")
    parser.add_argument("--signoff-run", required=True, help="the level's sign-off run, with timing/")
    parser.add_argument("--def", dest="def_path", help="DEF whose components decide which SRAM and partition "
                        "views a step needs (default BUILD/final.def)")
    parser.add_argument("--partition-build")
    parser.add_argument("--partition-signoff-run")
    parser.add_argument("--partition-def", help="default PARTITION_BUILD/final.def")
    parser.add_argument("--root", default=".", help="folder that relative paths in the logs start from "
                        "(the checkout where make ran)")
    args = parser.parse_args()
    results = Results(f"liberty check {args.level}")
    files = Files()
    root = os.path.realpath(args.root)
    top = args.partition_build is not None
    print(f"liberty check {args.level}: logs of {args.build} against {args.signoff_run}", flush=True)
    try:
        if top != (args.partition_signoff_run is not None):
            raise ValueError("--partition-build and --partition-signoff-run go together")
        masters = placed_masters(args.def_path or os.path.join(args.build, "final.def"))
        signoff = read_signoff(args.signoff_run, root, files, results, f"{args.level}/signoff")
        if signoff is None:
            return results.finish()
        unused_files(results, files, f"{args.level}/signoff", signoff, masters, args.level)

        # Steps of the level
        steps = LEVEL_STEPS if top else LEVEL_STEPS + VIEW_STEPS
        views = os.path.realpath(args.partition_build) if top else None
        for step, roles in steps:
            writes = f"{args.level}_{step[5:]}.lib" if step.startswith("view_") else None
            check_step(results, files, f"{args.level}/{step}", os.path.join(args.build, "logs", f"{step}.log"),
                       roles, signoff, masters, root, black_box=views if step == "synth" else None,
                       writes=writes)
        other_logs(results, args.build, args.level, steps, root)
        if not top:
            return results.finish()

        # Partition views that the top's sign-off reads, each traced to the
        # step that wrote it and that step's files to the partition's sign-off
        partition = os.path.basename(views)
        partition_masters = placed_masters(args.partition_def or os.path.join(args.partition_build, "final.def"))
        partition_signoff = read_signoff(args.partition_signoff_run, root, files, results, f"{partition}/signoff")
        if partition_signoff is None:
            return results.finish()
        traced = 0
        for role in ROLE_ORDER:
            entry = signoff.get(role, {"files": []})
            for view in entry["files"]:
                if not view.startswith(views + os.sep):
                    continue
                step = f"view_{NAME_OF_ROLE[role]}"
                log = os.path.join(args.partition_build, "logs", f"{step}.log")
                print(f"{args.level}/signoff/{entry['corner']}: {view} (md5 {files.md5(view)}) comes from "
                      f"{log}", flush=True)
                check_step(results, files, f"{partition}/{step}", log, (role,), partition_signoff,
                           partition_masters, root, writes=view)
                traced += 1
        if traced == 0:
            results.item(f"{args.level}/signoff", False, f"no file of the sign-off run lies in {views}")
    except Exception as error:
        results.item(f"{args.level}", False, f"could not run ({type(error).__name__}: {error})")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
