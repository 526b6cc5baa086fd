import json
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

LIBERTY = """library (tiny) {
  type (word) { base_type : array ; data_type : bit ; bit_width : 2 ; bit_from : 1 ; bit_to : 0 ; }
  cell (INV) {
    area : 1.0
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; timing () { related_pin : "A"; } }
  }
  cell (BUF) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (AND2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (OR2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A + B)"; }
  }
  cell (DFF) {
    pin (QN) { direction : output; function : "IQN"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "!D"; }
  }
  cell (SDFF) {
    pin (QN) { direction : output; function : "IQN"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (SE) { direction : input; }
    pin (SI) { direction : input; }
    ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)"; }
  }
  cell (ICG) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (GCLK) { direction : output; clock_gate_out_pin : true; state_function : "CLK & IQ"; }
    pin (CLK) { direction : input; clock_gate_clock_pin : true; }
    pin (ENA) { direction : input; clock_gate_enable_pin : true; }
    pin (SE) { direction : input; clock_gate_test_pin : true; }
  }
  cell (RAM) {
    pin (clk) { direction : input; clock : true; }
    bus (addr) { bus_type : word; direction : input; }
    bus (dout) { bus_type : word; direction : output; }
  }
}
"""

# The enable of the gate changes from a & b to a | b, and no register's data input changes.
SYNTH = """module top (clk, scan_en, a, b, c, q);
  input clk;
  input scan_en;
  input a;
  input b;
  input c;
  output q;
  wire gated;
  wire enable;
  wire q_n;
  wire d;
  ICG {gate} (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated));
  {enable_cell} en (.A(a), .B(b), .Y(enable));
  INV inv_d (.A(c), .Y(d));
  DFF \\r$_DFF_P_  (.CLK(gated), .D(d), .QN(q_n));
  INV inv_q (.A(q_n), .Y(q));
endmodule
"""

ROUTED = """module top (clk, scan_en, a, b, c, q);
  input clk;
  input scan_en;
  input a;
  input b;
  input c;
  output q;
  wire clk_leaf;
  wire gated;
  wire gated_leaf;
  wire enable;
  wire a_hold;
  wire se;
  wire q_n;
  wire d;
  BUF clkbuf_0 (.A(clk), .Y(clk_leaf));
  BUF se_buf (.A(scan_en), .Y(se));
  BUF hold_a (.A(a), .Y(a_hold));
  ICG \\clockgate$_1  (.CLK(clk_leaf), .ENA(enable), .SE(se), .GCLK(gated));
  BUF clkbuf_1 (.A(gated), .Y(gated_leaf));
  AND2 en (.A(a_hold), .B(b), .Y(enable));
  INV inv_d (.A(c), .Y(d));
  SDFF \\r$_DFF_P_  (.CLK(gated_leaf), .D(d), .SE(se), .SI(c), .QN(q_n));
  INV inv_q (.A(q_n), .Y(q));
endmodule
"""


def run(*arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "eco_patch.py"), *map(str, arguments)],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


class EcoPatchTest(unittest.TestCase):
    def setUp(self):
        self.folder = Path(tempfile.mkdtemp(prefix="eco-"))
        self.liberty = self.write("tiny.lib", LIBERTY)
        self.old = self.write("old.v", SYNTH.replace("{gate}", "\\clockgate$_1 ").replace("{enable_cell}", "AND2"))
        self.new = self.write("new.v", SYNTH.replace("{gate}", "\\clockgate$_7 ").replace("{enable_cell}", "OR2"))
        self.routed = self.write("routed.v", ROUTED)

    def tearDown(self):
        shutil.rmtree(self.folder, ignore_errors=True)

    def write(self, name, text):
        path = self.folder / name
        path.write_text(text)
        return path

    def extract(self, new=None):
        return run("--routed", self.routed, "--old", self.old, "--new", new or self.new, "--lib", self.liberty,
                   "--top", "top", "--hold", "scan_en=0", "--report", self.folder / "report.txt",
                   "--patch", self.folder / "patch.json", "--netlist", self.folder / "patched.v")

    def test_change_at_gate_enable(self):
        code, output = self.extract()
        self.assertEqual(code, 0, output)
        report = (self.folder / "report.txt").read_text()
        self.assertRegex(report, r"changed\s+clock_gate\s+clockgate\$_7\s+ENA")
        self.assertNotRegex(report, r"\s+register\s+r\$_DFF_P_")
        patch = json.loads((self.folder / "patch.json").read_text())
        self.assertEqual(patch["changed_endpoints"], [{"kind": "clock_gate", "inst": "clockgate$_1", "pin": "ENA",
                                                       "new_inst": "clockgate$_7"}])
        self.assertEqual([cell["master"] for cell in patch["cells"]], ["OR2"])
        self.assertEqual(patch["cells"][0]["pins"]["A"], {"db": "a"})
        self.assertEqual(patch["rewire"], [{"inst": "clockgate$_1", "pin": "ENA",
                                            "net": patch["cells"][0]["pins"]["Y"]}])
        self.assertEqual(sorted(patch["remove"]), ["en", "hold_a"])
        patched = (self.folder / "patched.v").read_text()
        self.assertIn("OR2 eco_cell_0", patched)
        self.assertNotIn("AND2", patched)

    def test_unknown_cell(self):
        self.write("bad.v", self.new.read_text().replace("OR2 en", "NOR7 en"))
        code, output = self.extract(self.folder / "bad.v")
        self.assertNotEqual(code, 0, output)
        self.assertIn("no Liberty cell NOR7", output)

    def test_unread_liberty(self):
        self.write("tiny.lib", LIBERTY.replace('next_state : "!D";', 'next_state : "!D" ? ;'))
        code, output = self.extract()
        self.assertNotEqual(code, 0, output)
        self.assertIn("not read", output)


if __name__ == "__main__":
    unittest.main()
