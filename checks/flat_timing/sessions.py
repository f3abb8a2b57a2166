import csv
import pathlib

SUMMARY_KEYS = ["mode", "corner", "engines", "sram_instances", "setup_slack_ps", "hold_slack_ps",
                "setup_tns_ps", "hold_tns_ps", "held_clock_gates", "clock_sinks", "clock_tree_pins",
                "clock_slew_limits", "complete"]


class SessionError(Exception):
    pass


class Session:
    def __init__(self, folder, mode, corner):
        self.folder = pathlib.Path(folder)
        self.mode = mode
        self.corner = corner
        self.name = f"{mode} {corner}"
        self.summary = self.read_summary()

    def path(self, name):
        path = self.folder / name
        if not path.is_file():
            raise SessionError(f"{self.name}: no {path}")
        return path

    def read_summary(self):
        status_path = self.path("status")
        status = status_path.read_text().strip()
        if status != "0":
            reason = "timed out" if status == "124" else f"exited with {status}"
            log = self.folder / "sta.log"
            lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
            shown = [line for line in lines if "Error" in line or "not found" in line][:3] or lines[-3:]
            raise SessionError(f"{self.name}: sta {reason} (see {log})" + "".join(f"\n    {line}" for line in shown))
        summary = {}
        for number, line in enumerate(self.path("summary.txt").read_text().splitlines(), 1):
            parts = line.split()
            if len(parts) != 2:
                raise SessionError(f"{self.name}: summary.txt line {number} unread: {line!r}")
            summary[parts[0]] = parts[1]
        missing = [key for key in SUMMARY_KEYS if key not in summary]
        if missing:
            raise SessionError(f"{self.name}: summary.txt lacks {', '.join(missing)}")
        if summary["mode"] != self.mode or summary["corner"] != self.corner:
            raise SessionError(f"{self.name}: summary.txt is of {summary['mode']} {summary['corner']}")
        return summary

    def figure(self, key):
        try:
            return float(self.summary[key])
        except (KeyError, ValueError):
            raise SessionError(f"{self.name}: {key} is {self.summary.get(key)!r}, not a number")

    def table(self, name, columns):
        rows = []
        with self.path(name).open(newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != columns:
                raise SessionError(f"{self.name}: {name} has columns {header}, not {columns}")
            for number, row in enumerate(reader, 2):
                if len(row) != len(columns):
                    raise SessionError(f"{self.name}: {name} line {number} unread: {row}")
                rows.append(dict(zip(columns, row)))
        return rows

    def sinks(self):
        sinks = []
        for row in self.table("sinks.tsv", ["pin", "clocks", "early_ps", "late_ps"]):
            try:
                early, late = float(row["early_ps"]), float(row["late_ps"])
            except ValueError:
                raise SessionError(f"{self.name}: sink {row['pin']} has no arrival ({row})")
            sinks.append((row["pin"], set(filter(None, row["clocks"].split(","))), early, late))
        if len(sinks) != int(self.figure("clock_sinks")):
            raise SessionError(f"{self.name}: sinks.tsv has {len(sinks)} rows, the session counted "
                               f"{self.summary['clock_sinks']}")
        return sinks

    def clock_tree(self, clock):
        """The pins of one clock's tree: name to (parent, sink, early, late, slew)."""
        columns = ["clock", "pin", "parent", "sink", "early_ps", "late_ps", "slew_ps"]
        tree = {}
        for row in self.table("clock_tree.tsv", columns):
            if row["clock"] != clock:
                continue
            try:
                tree[row["pin"]] = (row["parent"], row["sink"] == "1", float(row["early_ps"]),
                                    float(row["late_ps"]), float(row["slew_ps"]))
            except ValueError:
                raise SessionError(f"{self.name}: clock_tree.tsv row unread: {row}")
        if not tree:
            raise SessionError(f"{self.name}: clock_tree.tsv has no pin of clock {clock}")
        return tree

    def engines(self):
        names = self.path("engines.txt").read_text().split()
        if len(names) != int(self.figure("engines")):
            raise SessionError(f"{self.name}: engines.txt names {len(names)} engines, the session counted "
                               f"{self.summary['engines']}")
        return names


def open_sessions(folder, modes, corners):
    """Every session, or the errors of those that can't be read."""
    sessions, errors = [], []
    for mode in modes:
        for corner in corners:
            try:
                sessions.append(Session(pathlib.Path(folder) / f"{mode}_{corner}", mode, corner))
            except SessionError as error:
                errors.append(str(error))
    return sessions, errors
