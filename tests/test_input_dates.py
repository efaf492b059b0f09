"""scripts/input_dates.py: an unchanged input gets its recorded date back, a
changed one keeps its new date, and outside a git checkout nothing changes."""

import os
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import input_dates

OLD = 1_000_000_000 * 10**9
NEW = 2_000_000_000 * 10**9


def write(path, text, date):
    with open(path, "w") as handle:
        handle.write(text)
    os.utime(path, ns=(date, date))


@pytest.fixture
def checkout(tmp_path):
    repo = tmp_path / "repo"
    repo.mkdir()
    subprocess.run(["git", "init", "-q", str(repo)], check=True)
    write(repo / "same.sv", "module same; endmodule\n", OLD)
    write(repo / "changed.sv", "module changed; endmodule\n", OLD)
    subprocess.run(["git", "-C", str(repo), "add", "same.sv", "changed.sv"], check=True)
    return repo


def date(path):
    return os.stat(path).st_mtime_ns


def test_unchanged_input_gets_its_date_back(checkout, tmp_path):
    record = str(tmp_path / "build" / "input_dates.txt")
    assert input_dates.sync(str(checkout), record) == (0, 2)
    # A new checkout: same content, new dates.
    write(checkout / "same.sv", "module same; endmodule\n", NEW)
    write(checkout / "changed.sv", "module changed(input a); endmodule\n", NEW)
    assert input_dates.sync(str(checkout), record) == (1, 1)
    assert date(checkout / "same.sv") == OLD
    assert date(checkout / "changed.sv") == NEW


def test_changed_and_changed_back_keeps_the_new_date(checkout, tmp_path):
    record = str(tmp_path / "input_dates.txt")
    input_dates.sync(str(checkout), record)
    write(checkout / "changed.sv", "module changed(input a); endmodule\n", NEW)
    input_dates.sync(str(checkout), record)
    # Back to the first content, after a build from the second.
    write(checkout / "changed.sv", "module changed; endmodule\n", NEW + 10**9)
    assert input_dates.sync(str(checkout), record) == (0, 1)
    assert date(checkout / "changed.sv") == NEW + 10**9


def test_outside_a_checkout_nothing_changes(tmp_path):
    plain = tmp_path / "plain"
    plain.mkdir()
    write(plain / "a.sv", "module a; endmodule\n", NEW)
    record = str(tmp_path / "input_dates.txt")
    assert input_dates.sync(str(plain), record) is None
    assert not os.path.exists(record)
    assert date(plain / "a.sv") == NEW


def test_unparsed_record_line_stops(checkout, tmp_path):
    record = tmp_path / "input_dates.txt"
    record.write_text("not a record line\n")
    with pytest.raises(SystemExit, match="unparsed line"):
        input_dates.sync(str(checkout), str(record))
