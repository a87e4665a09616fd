# ----------------------------------------------------------------------------
# test_wire_gaps.py    scripts/wire_gaps.py on small layouts of known gaps
# ----------------------------------------------------------------------------

import pathlib
import subprocess
import sys

import klayout.db as db
import pytest

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "wire_gaps.py"


def layout_with(path, shapes):
    """shapes: (layer, datatype, x0, y0, x1, y1) in nm."""
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("top")
    for layer, datatype, x0, y0, x1, y1 in shapes:
        index = layout.layer(layer, datatype)
        top.shapes(index).insert(db.DBox(x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000))
    layout.write(str(path))
    return path


def run(path, *layers):
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), "--top", "top", "--layers", *layers],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


# An M2 wire 18 nm wide whose end faces the side of an upright piece
def m2_end_to_side(gap):
    return [(20, 0, -500, 0, 0, 18), (20, 0, gap, -100, gap + 18, 100)]


def test_end_to_side_too_close(tmp_path):
    code, out = run(layout_with(tmp_path / "a.gds", m2_end_to_side(20)), "M2")
    assert code == 1
    assert "violation M2.S.2: 1" in out
    assert "20.0 nm against 25 nm" in out


def test_end_to_side_clear(tmp_path):
    code, out = run(layout_with(tmp_path / "b.gds", m2_end_to_side(26)), "M2")
    assert code == 0, out
    assert "0 violations" in out


def test_end_to_end(tmp_path):
    shapes = [(20, 0, -500, 0, 0, 18), (20, 0, 28, 0, 500, 18)]
    code, out = run(layout_with(tmp_path / "c.gds", shapes), "M2")
    assert code == 1
    assert "violation M2.S.4: 1" in out
    shapes = [(20, 0, -500, 0, 0, 18), (20, 0, 31, 0, 500, 18)]
    code, out = run(layout_with(tmp_path / "d.gds", shapes), "M2")
    assert code == 0, out


def fails_then_passes(tmp_path, layer, rule, bad, good):
    """The bad layout breaks rule once; its clean twin passes."""
    code, out = run(layout_with(tmp_path / "bad.gds", bad), layer)
    assert code == 1 and f"violation {rule}: 1" in out, out
    code, out = run(layout_with(tmp_path / "good.gds", good), layer)
    assert code == 0, out


def test_sides(tmp_path):
    # Two long M2 wires 17 nm apart break S.1; 18 nm is clean
    fails_then_passes(tmp_path, "M2", "M2.S.1",
                      [(20, 0, 0, 0, 500, 18), (20, 0, 0, 35, 500, 53)],
                      [(20, 0, 0, 0, 500, 18), (20, 0, 0, 36, 500, 54)])


@pytest.mark.parametrize("height,rule", [(64, "M6.W.3"), (128, "M6.W.3"), (96, "M6.width_table")])
def test_m6_widths(tmp_path, height, rule):
    code, out = run(layout_with(tmp_path / "g.gds", [(60, 0, 0, 0, 2000, height)]), "M6")
    assert code == 1
    assert f"violation {rule}: 1" in out


@pytest.mark.parametrize("height", [32, 160, 288])
def test_m6_widths_clean(tmp_path, height):
    code, out = run(layout_with(tmp_path / "h.gds", [(60, 0, 0, 0, 2000, height)]), "M6")
    assert code == 0, out


def test_m7_width_across(tmp_path):
    # M7 runs upright, so its width is horizontal
    code, out = run(layout_with(tmp_path / "i.gds", [(70, 0, 0, 0, 64, 2000)]), "M7")
    assert code == 1 and "violation M7.W.3: 1" in out
    code, out = run(layout_with(tmp_path / "j.gds", [(70, 0, 0, 0, 2000, 64)]), "M7")
    assert code == 1 and "violation M7.W.2: 1" in out  # 2 um across M7's direction
    code, out = run(layout_with(tmp_path / "k.gds", [(70, 0, 0, 0, 160, 2000)]), "M7")
    assert code == 0, out


def test_m6_ends_along(tmp_path):
    # Two M6 wires on one track, end to end: 40 nm along the track
    fails_then_passes(tmp_path, "M6", "M6.S.2",
                      [(60, 0, 0, 0, 500, 32), (60, 0, 539, 0, 1000, 32)],
                      [(60, 0, 0, 0, 500, 32), (60, 0, 540, 0, 1000, 32)])


def test_missing_layer_fails(tmp_path):
    code, out = run(layout_with(tmp_path / "n.gds", [(20, 0, 0, 0, 500, 18)]), "M3")
    assert code == 2 and "M3 has no shapes" in out


def test_adjacent_track_ends(tmp_path):
    # M4 wires on adjacent tracks (48 nm pitch) that share no run: their
    # ends 30 nm apart along the track break S.3, which is reported apart
    shapes = [(40, 0, 0, 0, 500, 24), (40, 0, 530, 48, 1000, 72)]
    path = layout_with(tmp_path / "o.gds", shapes)
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), "--top", "top", "--layers", "M4",
                             "--tracks"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert "tracks (reported apart) M4.S.3: 1" in result.stdout
    shapes = [(40, 0, 0, 0, 500, 24), (40, 0, 540, 48, 1000, 72)]
    path = layout_with(tmp_path / "p.gds", shapes)
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), "--top", "top", "--layers", "M4",
                             "--tracks"], capture_output=True, text=True)
    assert "M4.S.3" not in result.stdout
