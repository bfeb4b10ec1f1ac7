"""The GDS's DEF, with wires split at extended points (flow/def_segments.py).

Two models of how a DEF wire becomes metal: the database's, one rectangle
for each segment with both ends extended, and the DEF reader's, one path
for each run of points with only its ends extended. The rewritten DEF read
as paths must give the metal of the original read as segments, and the
original read as paths must not (the 6 nm pieces that the GDS lacked).
"""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "def_segments"
SCRIPT = ROOT / "flow" / "def_segments.py"
HALF = 9  # half width of every layer in the model, in DEF units


def runs(def_text):
    """Runs of (x, y, ext) points on one layer, from the NETS section."""
    body = def_text.split("NETS", 1)[1].split("END NETS", 1)[0]
    tokens = body.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    result, run, x, y, i = [], [], None, None, 0
    while i < len(tokens):
        tok = tokens[i]
        if tok in ("ROUTED", "NEW", ";") or tok.startswith("VIA"):
            if len(run) > 1:
                result.append(run)
            # A wire after a via starts at the via
            run = [(x, y, None)] if tok.startswith("VIA") else []
            i += 1
        elif tok == "(" and tokens[i + 1] not in ("a", "b", "c", "d", "e", "f"):
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            run.append((x, y, int(values[2]) if len(values) == 3 else None))
            i = close + 1
        else:
            i += 1
    return result


def rect(a, b, ext_a, ext_b):
    (x1, y1), (x2, y2) = a, b
    cells = set()
    if y1 == y2:
        lo, hi = (x1 - ext_a, x2 + ext_b) if x1 <= x2 else (x2 - ext_b, x1 + ext_a)
        for x in range(lo, hi):
            for y in range(y1 - HALF, y1 + HALF):
                cells.add((x, y))
    else:
        lo, hi = (y1 - ext_a, y2 + ext_b) if y1 <= y2 else (y2 - ext_b, y1 + ext_a)
        for y in range(lo, hi):
            for x in range(x1 - HALF, x1 + HALF):
                cells.add((x, y))
    return cells


def ext(point):
    return HALF if point[2] is None else point[2]


def as_segments(all_runs):
    metal = set()
    for run in all_runs:
        for a, b in zip(run, run[1:]):
            metal |= rect(a[:2], b[:2], ext(a), ext(b))
    return metal


def as_paths(all_runs):
    metal = set()
    for run in all_runs:
        for k, (a, b) in enumerate(zip(run, run[1:])):
            start = ext(a) if k == 0 else (0 if collinear(run[k - 1], a, b) else HALF)
            end = ext(b) if k == len(run) - 2 else (0 if collinear(a, b, run[k + 2]) else HALF)
            metal |= rect(a[:2], b[:2], start, end)
    return metal


def collinear(p, q, r):
    return (p[0] == q[0] == r[0]) or (p[1] == q[1] == r[1])


def rewrite(tmp_path, name):
    out = tmp_path / "out.def"
    result = subprocess.run([sys.executable, str(SCRIPT), str(CASES / name), str(out)],
                            capture_output=True, text=True)
    return result, out


def test_rewritten_paths_draw_the_database_segments(tmp_path):
    result, out = rewrite(tmp_path, "stub.def")
    assert result.returncode == 0, result.stderr
    assert "2 segments" in result.stdout
    original = runs((CASES / "stub.def").read_text())
    rewritten = runs(out.read_text())
    assert as_paths(rewritten) == as_segments(original)


def test_original_paths_lack_the_pieces():
    original = runs((CASES / "stub.def").read_text())
    missing = as_segments(original) - as_paths(original)
    # 6 units by 18 ahead of the first net's stub, which runs on in the
    # direction of the wire before it, as at route-11b's scan flop pins;
    # the second net's stub turns a corner, where a path draws more metal
    assert len(missing) == 6 * 2 * HALF
    assert {x for x, _ in missing} == set(range(591, 597))


def test_nets_without_extended_points_are_copied(tmp_path):
    result, out = rewrite(tmp_path, "stub.def")
    assert "+ ROUTED M2 ( 100 100 ) ( 400 * ) VIA23 ( * 200 ) ;" in out.read_text()


@pytest.mark.parametrize("name, message", [("bad_via.def", "via VIA99"),
                                           ("bad_token.def", "unknown token SHIELD")])
def test_unknown_input_stops(tmp_path, name, message):
    result, _ = rewrite(tmp_path, name)
    assert result.returncode == 1
    assert message in result.stderr
