import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

GATE = Path(__file__).resolve().parents[2] / "scripts" / "layout_gate.py"
TIMING = "worst slack max {setup}\n\nworst slack min {hold}\n"
VIOLATION = "violation type: Short\n\tsrcs: net1 net2\n\tbbox = ( 1, 1 ) - ( 2, 2 ) on Layer M2\n"


class LayoutGateTest(unittest.TestCase):
    def run_gate(self, setup=5.0, hold=2.0, drc="", pending="", timing=None):
        with tempfile.TemporaryDirectory() as folder:
            folder = Path(folder)
            (folder / "timing.rpt").write_text(timing if timing is not None else TIMING.format(setup=setup, hold=hold))
            (folder / "drc.rpt").write_text(drc)
            (folder / "pending").write_text(pending)
            result = subprocess.run([sys.executable, str(GATE), "--timing", str(folder / "timing.rpt"),
                                     "--drc", str(folder / "drc.rpt"), "--pending", str(folder / "pending")],
                                    capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def test_clean(self):
        self.assertEqual(self.run_gate()[0], 0)

    def test_negative_setup(self):
        code, output = self.run_gate(setup=-3.2)
        self.assertEqual(code, 1)
        self.assertIn("setup slack -3.2", output)

    def test_negative_hold_listed(self):
        self.assertEqual(self.run_gate(hold=-1.0, pending="ulrs:slack:hold  a listed miss\n")[0], 0)

    def test_violation(self):
        code, output = self.run_gate(drc=VIOLATION)
        self.assertEqual(code, 1)
        self.assertIn("1 router DRC violations", output)

    def test_unread_report(self):
        self.assertNotEqual(self.run_gate(drc="something else\n")[0], 0)

    def test_missing_slack_line(self):
        self.assertNotEqual(self.run_gate(timing="nothing here\n")[0], 0)


if __name__ == "__main__":
    unittest.main()
