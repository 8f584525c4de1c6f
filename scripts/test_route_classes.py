"""Unit tests of scripts/route_classes.py on small marker reports written here."""
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("route_classes.py")

STOCK = """violation type: Corner Spacing
\tsrcs: net:a net:b
\tbbox = (5.9270, 3.9780) - (5.9350, 3.9960) on Layer M2
violation type: Lef58EolKeepOut
\tsrcs: net:c
\tbbox = (3.9600, 1.5170) - (3.9780, 1.5250) on Layer M3
"""

OTHER = """violation type: Min Width
\tsrcs: net:d
\tbbox = (1.0000, 1.0000) - (1.0180, 1.0300) on Layer M3
"""


def run(tmp_path, *arguments, **reports):
    for name, text in reports.items():
        (tmp_path / name).write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), *[str(tmp_path / a) if a in reports else a for a in arguments]],
                          capture_output=True, text=True)


def test_same_classes_pass(tmp_path):
    result = run(tmp_path, "compare", "block", "stock", block=STOCK + STOCK, stock=STOCK)
    assert result.returncode == 0, result.stdout
    assert "PASS" in result.stdout


def test_class_not_on_stock_fails(tmp_path):
    result = run(tmp_path, "compare", "block", "stock", block=STOCK + OTHER, stock=STOCK)
    assert result.returncode == 1
    assert "class not on the stock block: Min Width | one net (1 markers)" in result.stdout


def test_unreadable_marker_fails(tmp_path):
    broken = STOCK + "violation type: Short\n\tsrcs: net:a net:b\n\tbbox = on Layer M2\n"
    result = run(tmp_path, "compare", "block", "stock", block=broken, stock=STOCK)
    assert result.returncode == 2
    assert "could be read" in result.stdout


def test_missing_stock_report_fails(tmp_path):
    result = run(tmp_path, "compare", "block", str(tmp_path / "absent"), block=STOCK)
    assert result.returncode == 2


def test_stock_list_must_match(tmp_path):
    result = run(tmp_path, "compare", "block", "stock", "names", block=STOCK, stock=STOCK,
                 names="Corner Spacing | two nets\n")
    assert result.returncode == 1
    assert "differ from" in result.stdout


def test_select_and_choose(tmp_path):
    names = "Corner Spacing | two nets\nLef58EolKeepOut | one net\n"
    result = run(tmp_path, "select", "before", "names", before=STOCK + OTHER, names=names)
    assert result.stdout.split() == ["M3", "1.0000", "1.0000", "1.0180", "1.0300", "d"]
    assert run(tmp_path, "choose", "before", "after", "names", before=STOCK + OTHER, after=STOCK,
               names=names).stdout.strip() == "take"
    assert run(tmp_path, "choose", "before", "after", "names", before=STOCK + OTHER, after=STOCK + STOCK,
               names=names).stdout.strip() == "keep"
