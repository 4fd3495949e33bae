# =============================================================================
# test_plant.py  plant.py run on a tree that differs from HEAD
# =============================================================================

import csv
import os
import shutil
import subprocess
import sys

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLANT = os.path.join(REPO, "scripts", "faults", "plant.py")

SETTINGS = """VALUES = {
    "width": 32,
}
raise SystemExit(0 if VALUES.get("width") == 32 else 1)
"""

FIELDS = ["id", "file", "line", "original", "operator", "site", "mutated", "check",
          "seed", "status", "note"]


def git(root, *arguments):
    subprocess.run(["git", "-C", str(root)] + list(arguments), check=True,
                   capture_output=True, env=environment(root))


def environment(root):
    # Git sees neither the user's settings nor a checkout above the scratch tree
    values = dict(os.environ)
    values.update(GIT_CONFIG_NOSYSTEM="1", GIT_CONFIG_GLOBAL=os.devnull,
                  GIT_CEILING_DIRECTORIES=os.path.dirname(str(root)),
                  GIT_AUTHOR_NAME="plant test", GIT_AUTHOR_EMAIL="plant@localhost",
                  GIT_COMMITTER_NAME="plant test", GIT_COMMITTER_EMAIL="plant@localhost")
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL"):
        values.pop(name, None)
    return values


def make_tree(root, check="python3 settings.py"):
    """A committed tree with plant.py, one settings file and its drop-setting row."""
    os.makedirs(root / "scripts" / "faults")
    os.makedirs(root / "tests" / "faults")
    shutil.copy2(PLANT, root / "scripts" / "faults" / "plant.py")
    (root / "settings.py").write_text(SETTINGS)
    (root / "notes.txt").write_text("unchanged\n")
    (root / ".gitignore").write_text("build\n")
    with open(root / "tests" / "faults" / "faults.csv", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(FIELDS)
        writer.writerow(["F1", "settings.py", "2", '    "width": 32,', "drop-setting", "0", "",
                         check, "1", "active", ""])
    git(root, "init", "-q")
    git(root, "add", ".")
    git(root, "commit", "-q", "-m", "tree")
    return root


def run(root):
    return subprocess.run([sys.executable, str(root / "scripts" / "faults" / "plant.py"), "run",
                           "--only", "F1", "--jobs", "1"], cwd=root, capture_output=True,
                          text=True, env=environment(root))


# -----------------------------------------------------------------------------
# Clean trees
# -----------------------------------------------------------------------------

def test_clean_tree_runs(tmp_path):
    root = make_tree(tmp_path / "tree")
    result = run(root)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 passed, 0 failed" in result.stdout


def test_ignored_files_do_not_count(tmp_path):
    root = make_tree(tmp_path / "tree")
    os.makedirs(root / "build")
    (root / "build" / "leftover.log").write_text("from an earlier run\n")
    result = run(root)
    assert result.returncode == 0, result.stdout + result.stderr


# -----------------------------------------------------------------------------
# Refused trees
# -----------------------------------------------------------------------------

def modify(root):
    (root / "notes.txt").write_text("half-made edit\n")


def stage(root):
    modify(root)
    git(root, "add", "notes.txt")


def delete(root):
    os.remove(root / "notes.txt")


def add_untracked(root):
    (root / "notes.txt.new").write_text("not yet added\n")


@pytest.mark.parametrize("change, name, kind", [
    (modify, "notes.txt", "modified"),
    (stage, "notes.txt", "staged"),
    (delete, "notes.txt", "deleted"),
    (add_untracked, "notes.txt.new", "untracked"),
])
def test_changed_tree_is_refused(tmp_path, change, name, kind):
    root = make_tree(tmp_path / "tree")
    change(root)
    result = run(root)
    assert result.returncode == 3, result.stdout + result.stderr
    assert "refused" in result.stderr
    assert "%s (%s)" % (name, kind) in result.stderr
    assert not os.path.exists(root / "build" / "faults")


def test_tree_outside_git_is_refused(tmp_path):
    root = make_tree(tmp_path / "tree")
    shutil.rmtree(root / ".git")
    result = run(root)
    assert result.returncode == 3, result.stdout + result.stderr
    assert "not a git checkout" in result.stderr
    assert not os.path.exists(root / "build" / "faults")


def test_change_during_run_is_an_error(tmp_path):
    root = tmp_path / "tree"
    make_tree(root, check="python3 settings.py && echo edit >> %s" % (root / "notes.txt"))
    result = run(root)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "the tree changed during the run, notes.txt" in result.stdout
    assert "0 passed, 1 failed" in result.stdout
