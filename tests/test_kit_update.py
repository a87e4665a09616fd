# ----------------------------------------------------------------------------
# test_kit_update.py    Kit update check on good and broken views
# ----------------------------------------------------------------------------

import gzip
import hashlib
import os
import re
import subprocess
import sys
from decimal import Decimal
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
KIT  = Path(os.environ.get("FLOW_HOME", "/missing/FLOW_HOME")) / "platforms/asap7"

LEF_R   = "lef/asap7sc7p5t_28_R_1x_220121a.lef"
LEF_L   = "lef/asap7sc7p5t_28_L_1x_220121a.lef"
LIB_INV = "lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib"
LIB_AO  = "lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib"


@pytest.fixture(scope="module")
def views(tmp_path_factory):
    out = tmp_path_factory.mktemp("kit")
    result = subprocess.run([sys.executable, "scripts/kit_update.py", "--out", str(out)],
                            cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "banned RVT   30" in result.stdout
    return out


def check(views):
    result = subprocess.run([sys.executable, "scripts/check_kit_update.py", "--views", str(views)],
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def broken_copy(views, copy, name, edit):
    """A copy of the views with one file edited and the manifest kept true to it."""
    for path in views.rglob("*"):
        if path.is_file():
            target = copy / path.relative_to(views)
            target.parent.mkdir(parents=True, exist_ok=True)
            target.symlink_to(path)
    target = copy / name
    target.unlink()
    target.write_bytes(edit((views / name).read_bytes()))
    digest = hashlib.sha256(target.read_bytes()).hexdigest()
    manifest = (views / "manifest.txt").read_text()
    manifest = re.sub(rf"^({re.escape(name)}\s+)\S+", lambda m: m[1] + digest, manifest, flags=re.M)
    (copy / "manifest.txt").unlink()
    (copy / "manifest.txt").write_text(manifest)
    return copy


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
def kit_inverter_library(_):
    return gzip.decompress((KIT / "lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz").read_bytes())


def kit_rvt_lef(_):
    return (KIT / LEF_R).read_bytes()


def drop_inverter_macro(data):
    return re.sub(rb"^MACRO INVx1_ASAP7_75t_L\n.*?^END INVx1_ASAP7_75t_L\n\n", b"", data, count=1, flags=re.M | re.S)


def change_area(data):
    return re.sub(rb"(cell \(AO21x1_ASAP7_75t_L\) \{\s*area : )\S+", rb"\g<1>0.1", data, count=1)


def scale_metal6(data):
    lines = data.decode().splitlines(keepends=True)
    start = lines.index("Metal 6 OVER 0\n") + 2
    for index in range(start, start + 4):
        words = lines[index].split()
        words[1:3] = [str(Decimal(word) * Decimal("1.08")) for word in words[1:3]]
        lines[index] = " ".join(words) + "\n"
    return "".join(lines).encode()


def wrong_m4_factor(data):
    text = data.decode()
    kit = re.search(r"-layer M4 -resistance \S+ -capacitance (\S+)", (KIT / "setRC.tcl").read_text())[1]
    return re.sub(r"(-layer M4 -resistance \S+ -capacitance )\S+",
                  lambda m: m[1] + str(Decimal(kit) * Decimal("1.15")), text).encode()


def changed_resistance(data):
    return re.sub(rb"(-layer M3 -resistance )\S+", rb"\g<1>4.0E-02", data)


def unbanned_cell(data):
    return data.replace(b"INVxp33_ASAP7_75t_SL\n", b"")


BROKEN = {
    "liberty_banned_left_in": (LIB_INV, kit_inverter_library, "liberty", "banned cells left in: INVxp33_ASAP7_75t_R"),
    "lef_banned_left_in":     (LEF_R, kit_rvt_lef, "lef", "banned cells left in: A2O1A1Ixp33_ASAP7_75t_R"),
    "lef_kept_cell_lost":     (LEF_L, drop_inverter_macro, "lef", "not banned: INVx1_ASAP7_75t_L"),
    "liberty_cell_changed":   (LIB_AO, change_area, "liberty", "differs from the kit's in cells AO21x1_ASAP7_75t_L"),
    "rules_m6_scaled":        ("rcx_patterns.rules", scale_metal6, "rules", "M6 OVER"),
    "setrc_wrong_factor":     ("setRC.tcl", wrong_m4_factor, "setRC", "layer M4: capacitance"),
    "setrc_resistance":       ("setRC.tcl", changed_resistance, "setRC", "layer M3: resistance"),
    "banned_list_short":      ("banned.txt", unbanned_cell, "banned", "missing ['INVxp33_ASAP7_75t_SL']"),
}


def fake_kit(home, name, edit):
    """A kit under home/platforms/asap7 with one file edited, for the generator's own refusals."""
    kit = home / "platforms/asap7"
    for path in KIT.rglob("*"):
        if path.is_file() and path.relative_to(KIT).parts[0] in ("lef", "lib", "setRC.tcl", "rcx_patterns.rules"):
            target = kit / path.relative_to(KIT)
            target.parent.mkdir(parents=True, exist_ok=True)
            target.symlink_to(path)
    (kit / name).unlink()
    (kit / name).write_bytes(edit((KIT / name).read_bytes()))


def drop_liberty_inverter(data):
    text = gzip.decompress(data)
    start = text.index(b"  cell (INVxp33_ASAP7_75t_R)")
    return gzip.compress(text[:start] + text[text.index(b"  cell (INVxp67_ASAP7_75t_R)"):])


def drop_lef_xp33(data):
    return re.sub(rb"^MACRO (\w+xp33_\w+)\n.*?^END \1\n\n", b"", data, flags=re.M | re.S)


@pytest.mark.parametrize("name, edit, message", [
    ("lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", drop_liberty_inverter,
     "RVT SS: LEF and Liberty disagree (LEF only: ['INVxp33_ASAP7_75t_R']"),
    (LEF_R, drop_lef_xp33, "holds no xp33 cell"),
])
def test_generator_refuses(tmp_path, name, edit, message):
    fake_kit(tmp_path / "flow", name, edit)
    result = subprocess.run([sys.executable, "scripts/kit_update.py", "--out", str(tmp_path / "out")],
                            cwd=ROOT, capture_output=True, text=True,
                            env=os.environ | {"FLOW_HOME": str(tmp_path / "flow")})
    assert result.returncode != 0, result.stdout
    assert message in result.stderr, result.stderr
    assert not (tmp_path / "out/manifest.txt").exists()


def test_generated_views_pass(views):
    code, output = check(views)
    assert code == 0, output
    assert "kit-check: 6 passed, 0 failed" in output


@pytest.mark.parametrize("case", sorted(BROKEN))
def test_broken_views_fail(views, tmp_path, case):
    name, edit, part, message = BROKEN[case]
    copy = broken_copy(views, tmp_path / "kit", name, edit)
    assert (copy / name).read_bytes() != (views / name).read_bytes()
    code, output = check(copy)
    assert code == 1, output
    assert re.search(rf"^FAIL {part}\b", output, re.M), output
    assert message in output, output
    assert "kit-check: 5 passed, 1 failed" in output, output
