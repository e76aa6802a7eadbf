"""Verdicts of our own target checks: a target missed fails its check unless
signoff/pending has a row "LEVEL_KEY reason" for it."""
import os
import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parent.parent


class Verdicts:
    def __init__(self, check):
        self.check = check
        path = pathlib.Path(os.environ.get("PENDING") or ROOT / "signoff/pending")
        if not path.is_file():
            raise OSError(f"{check}: no pending list {path}")
        self.pending = {}
        for line in path.read_text().splitlines():
            match = re.match(r"^(pme_[a-z]+_\S+)\s+(.+)$", line)
            if match:
                self.pending[match.group(1)] = match.group(2)
        self.failures = []
        self.misses = []

    def judge(self, key, ok):
        if ok:
            return "met"
        if key in self.pending:
            if key not in self.misses:
                self.misses.append(key)
            return f"missed, pending {key}"
        if key not in self.failures:
            self.failures.append(key)
        return "missed"

    def finish(self):
        """The exit status, after the figures are written."""
        if self.failures:
            print(f"{self.check}: target missed with no pending row ({', '.join(self.failures)})")
            return 1
        if self.misses:
            print(f"{self.check}: targets met but for pending {', '.join(self.misses)}")
        else:
            print(f"{self.check}: every target met")
        return 0
