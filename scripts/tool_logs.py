# ----------------------------------------------------------------------
# tool_logs.py
# Tool message patterns and faults of tool logs
# ----------------------------------------------------------------------

import os
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Message files and the names that the scripts read from each; a make
# variable of tools/tools.mk can name another file
SIMULATOR = ("SIMULATOR_MESSAGES", "tools/simulator_messages.txt", {"error": ["message"], "build_error": ["message"]})
TIMER = ("TIMER_MESSAGES", "tools/timer_messages.txt", {"warning": [], "error": []})

# Error lines quoted in the faults of one log
QUOTED = 5


class MessageFileError(ValueError):
    pass


def read_messages(path, wanted):
    """{name: compiled pattern} of a message file, which must give every name of wanted with its groups."""
    path = Path(path)
    if not path.is_file():
        raise MessageFileError(f"missing message file {path}")
    found = {}
    for index, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            raise MessageFileError(f"{path} line {index}: a name and a pattern are needed")
        try:
            found[fields[0]] = re.compile(fields[1].strip())
        except re.error as problem:
            raise MessageFileError(f"{path} line {index}: {problem}")
    for name, groups in wanted.items():
        if name not in found:
            raise MessageFileError(f"{path} gives no pattern for {name}")
        for group in groups:
            if group not in found[name].groupindex:
                raise MessageFileError(f"{path}: the pattern for {name} has no group {group}")
    return found


def messages(tool, path=None):
    variable, default, wanted = tool
    path = Path(path or os.environ.get(variable) or ROOT / default)
    return read_messages(path, wanted)


def matching(text, patterns):
    """Lines that match one of the patterns, each given by its message group where the pattern has one."""
    found = []
    for line in text.splitlines():
        for pattern in patterns:
            match = pattern.search(line)
            if match:
                found.append((match.groupdict().get("message") or line).strip())
                break
    return found


def log_faults(text, code, closing, errors, tool):
    """Faults of one tool run: its error lines, a nonzero exit, and a log
    without the closing line that a whole run prints. Gives the faults and
    the last match of closing, a pattern compiled with re.M."""
    faults = []
    found = matching(text, errors)
    faults += [f"{tool} error: {line}" for line in found[:QUOTED]]
    if len(found) > QUOTED:
        faults.append(f"{len(found) - QUOTED} more {tool} errors")
    if code != 0:
        faults.append(f"{tool} exit {code}")
    last = None
    for last in closing.finditer(text):
        pass
    if last is None:
        faults.append("empty log" if not text.strip() else
                      f"no closing line {closing.pattern}, so the run stopped early or the log is another's")
    return faults, last
