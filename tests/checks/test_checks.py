import os
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts"
SIM_MODELS = sorted(str(path) for path in (ROOT / "sim" / "models").glob("*.sv"))


# Tool commands and kit paths come from the Makefile (make test-checks).
def setting(name):
    value = os.environ.get(name)
    if not value:
        raise AssertionError(f"{name} is not set; run the tests through make test-checks")
    return value


def platform(*parts):
    return str(Path(setting("CHECK_PLATFORM"), *parts))


def cell_lefs():
    return [platform("lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)], cwd=ROOT,
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def lef_size(master):
    from scripts import netlist
    return netlist.read_lef(cell_lefs())[master]["size"]


class CheckTest(unittest.TestCase):
    def setUp(self):
        self.folder = Path(tempfile.mkdtemp(prefix="checks-"))

    def tearDown(self):
        shutil.rmtree(self.folder, ignore_errors=True)

    def write(self, name, text):
        path = self.folder / name
        path.write_text(text)
        return path

    def assertPasses(self, result, word):
        code, output = result
        self.assertEqual(code, 0, output)
        self.assertIn(f"{word} PASS", output)

    def assertFails(self, result, word, reason):
        code, output = result
        self.assertNotEqual(code, 0, output)
        self.assertIn(f"{word} FAIL", output)
        self.assertIn(reason, output)


# DEF WRITER
def placed_def(masters, rows=16, sites=128, placed=True):
    lines = ["VERSION 5.8 ;", "DESIGN ulrs_top ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {sites * 54 + 2000} {rows * 270 + 2000} ) ;"]
    for row in range(rows):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 1000 {1000 + 270 * row} {'FS' if row % 2 else 'N'} DO {sites} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(masters)} ;")
    for index, master in enumerate(masters):
        where = " + PLACED ( 1000 1000 ) N" if placed else ""
        lines.append(f"    - u{index} {master}{where} ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


# SLVT SHARE
class SlvtShareTest(CheckTest):
    def share(self, slvt, total, kind="def"):
        masters = ["INVx1_ASAP7_75t_SL"] * slvt + ["INVx1_ASAP7_75t_R"] * (total - slvt) + ["TAPCELL_ASAP7_75t_L"] * 5
        if kind == "def":
            return run("slvt_share.py", "--def", self.write("share.def", placed_def(masters)), "--lef", *cell_lefs())
        instances = "\n".join(f"  {master} u{index} ();" for index, master in enumerate(masters))
        path = self.write("share.v", f"module ulrs_top (a);\n  input a;\n{instances}\nendmodule\n")
        return run("slvt_share.py", "--netlist", path, "--lef", *cell_lefs())

    def test_limit(self):
        self.assertPasses(self.share(28, 100), "SLVT SHARE")
        self.assertFails(self.share(29, 100), "SLVT SHARE", "29.0% of cells")
        self.assertFails(self.share(3, 10, "netlist"), "SLVT SHARE", "30.0% of cells")

    def test_unknown_master(self):
        path = self.write("unknown.def", placed_def(["INVx1_ASAP7_75t_R", "NOSUCHCELL"]))
        self.assertFails(run("slvt_share.py", "--def", path, "--lef", *cell_lefs()), "SLVT SHARE", "no LEF view of NOSUCHCELL")

    def test_unread_netlist(self):
        path = self.write("bad.v", "module ulrs_top (a);\n  input a;\n  always @(a) ;\nendmodule\n")
        self.assertFails(run("slvt_share.py", "--netlist", path, "--lef", *cell_lefs()), "SLVT SHARE", "line 3")


# UTILISATION
class UtilisationTest(CheckTest):
    def utilisation(self, share, rows=16, sites=128, placed=True):
        width, height = lef_size("BUFx2_ASAP7_75t_R")
        count = round(share * rows * 0.27 * sites * 0.054 / (width * height))
        path = self.write("placed.def", placed_def(["BUFx2_ASAP7_75t_R"] * count, rows, sites, placed))
        return run("utilisation.py", "--def", path, "--lef", *cell_lefs())

    def test_target(self):
        self.assertPasses(self.utilisation(0.62), "UTILISATION")
        self.assertFails(self.utilisation(0.55), "UTILISATION", "against 62%")
        self.assertFails(self.utilisation(0.70), "UTILISATION", "against 62%")

    def test_aspect(self):
        self.assertFails(self.utilisation(0.62, rows=20), "UTILISATION", "aspect 1.280")

    def test_unplaced(self):
        self.assertFails(self.utilisation(0.62, placed=False), "UTILISATION", "are not placed")


# SLICE OFFSETS
# Both flops sit at (1, 1) um, and the plan gives each a slice box 4 um square.
class SliceOffsetTest(CheckTest):
    def report(self, boxes):
        lines = ["register\tgroup\tslice\tx\ty\tslice_lx\tslice_ly\tslice_ux\tslice_uy"]
        for name, (lx, ly) in boxes.items():
            lines.append(f"{name}\tlane0\tbit 0\t1.0\t1.0\t{lx}\t{ly}\t{lx + 4.0}\t{ly + 4.0}")
        plan = self.write("slices.tsv", "\n".join(lines) + "\n")
        layout = self.write("placed.def", placed_def(["DFFHQNx1_ASAP7_75t_R"] * 2))
        return run("slice_report.py", "--plan", plan, "--def", layout, "--lef", *cell_lefs(),
                   "--report", self.folder / "slice_offsets.rpt")

    def test_inside(self):
        self.assertPasses(self.report({"u0": (0.5, 0.5), "u1": (0.5, 0.5)}), "SLICE OFFSETS")

    def test_outside(self):
        self.assertFails(self.report({"u0": (0.5, 0.5), "u1": (20.0, 0.5)}), "SLICE OFFSETS", "1 registers outside")

    def test_missing(self):
        self.assertFails(self.report({"u0": (0.5, 0.5), "u7": (0.5, 0.5)}), "SLICE OFFSETS", "1 missing")


# SCAN SHIFT
# Chain 0 has three flops behind an inverter on clk, chain 1 two flops on cfg_clk.
SCAN_NETLIST = """module ulrs_top (clk, cfg_clk, scan_en, scan_in, scan_out, d);
  input clk;
  input cfg_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input d;
  wire n0, n1, n2, n3, n4, n5, f1_enable;
  INVx1_ASAP7_75t_R i0 (.A(scan_in[0]), .Y(n0));
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .SE(scan_en), .SI(n0), .QN(n1));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(d), .SE(f1_enable), .SI(n1), .QN(n2));
  SDFHx1_ASAP7_75t_L f2 (.CLK(clk), .D(n2), .SE(scan_en), .SI(F2_SCAN_IN), .QN(n3));
  BUFx2_ASAP7_75t_R b0 (.A(n3), .Y(scan_out[CHAIN_0_OUT]));
  SDFHx1_ASAP7_75t_R g0 (.CLK(cfg_clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(n4));
  SDFHx1_ASAP7_75t_R g1 (.CLK(cfg_clk), .D(n4), .SE(scan_en), .SI(n4), .QN(n5));
  BUFx2_ASAP7_75t_R b1 (.A(n5), .Y(scan_out[CHAIN_1_OUT]));
  assign f1_enable = F1_ENABLE;
endmodule
"""


class ScanShiftTest(CheckTest):
    def shift(self, simulator=None, **changes):
        text = SCAN_NETLIST
        settings = {"F2_SCAN_IN": "n2", "CHAIN_0_OUT": "0", "CHAIN_1_OUT": "1", "F1_ENABLE": "scan_en"}
        settings.update(changes)
        for key, value in settings.items():
            text = text.replace(key, value)
        path = self.write("scan.v", text)
        return run("scan_shift.py", "--netlist", path, "--models", setting("CHECK_CELL_MODELS"), *SIM_MODELS,
                   "--simulator", simulator or setting("CHECK_SIM_GATES"), "--out", self.folder / "run")

    def test_good_chains(self):
        code, output = self.shift()
        self.assertPasses((code, output), "SCAN SHIFT")
        self.assertIn("chain  0      3 flops  non-inverting", output)
        self.assertIn("chain  1      2 flops  non-inverting", output)

    def test_flop_out_of_shift(self):
        self.assertFails(self.shift(F1_ENABLE="1'b0"), "SCAN SHIFT", "chain 0: ")

    def test_broken_chain(self):
        self.assertFails(self.shift(F2_SCAN_IN="d"), "SCAN SHIFT", "after f1 the scan path reaches nothing")

    def test_crossed_outputs(self):
        self.assertFails(self.shift(CHAIN_0_OUT="1", CHAIN_1_OUT="0"), "SCAN SHIFT", "chain 0 ends at scan_out[1]")

    def test_missing_simulator(self):
        self.assertFails(self.shift(simulator="no-such-simulator {top} {files}"), "SCAN SHIFT", "not found")


# FOUR STATE
# A stand-in for the top with the real ports, whose outputs come from a reset register unless
# one of them is made to hold an unknown value.
FOUR_STATE_TOP = """// Stand-in top for the four-state check's own tests.
module ulrs_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  input  logic         uci_valid,
  output logic         uci_ready,
  input  logic [63:0]  uci_data,
  input  logic         sym_strobe,
  output logic         ifft_valid,
  input  logic         ifft_ready,
  output logic [127:0] ifft_data,
  output logic [1:0]   ifft_port,
  output logic [3:0]   ifft_symbol,
  output logic         ifft_last,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic ready;
  logic free_running;
  logic ack;

  always_ff @(posedge clk) begin
    ready <= rst_n;
    free_running <= !free_running;
  end

  always_ff @(posedge cfg_clk)
    ack <= 1'b0;

  assign desc_ready = READY_SOURCE;
  assign uci_ready = ready;
  assign ifft_valid = 1'b0;
  assign ifft_last = 1'b0;
  assign ifft_port = '0;
  assign ifft_symbol = '0;
  assign ifft_data = '0;
  assign cfg_ack = ack;
  assign cfg_rdata = '0;
  assign scan_out = '0;

endmodule
"""


class FourStateTest(CheckTest):
    def four_state(self, source="ready", simulator=None):
        path = self.write("top.sv", FOUR_STATE_TOP.replace("READY_SOURCE", source))
        return run("four_state.py", "--name", "stand-in", "--sources", path, "--shift-cycles", 20,
                   "--simulator", simulator or setting("CHECK_SIM_FOUR_STATE"), "--out", self.folder / "run")

    def test_known_outputs(self):
        self.assertPasses(self.four_state(), "FOUR STATE")

    def test_unknown_output(self):
        self.assertFails(self.four_state("free_running"), "FOUR STATE", "desc_ready in power-up")

    def test_compile_error(self):
        self.assertFails(self.four_state("no_such_signal"), "FOUR STATE", "exited with")


# IDLE POWER
# Sixteen flops behind a clock gate. The bench opens the gate and toggles the data in the busy
# window, and opens the gate in the idle window only with +idle_clock=1.
POWER_BENCH = """`timescale 1ns/1ps
module ulrs_tb;
  logic clk = 1'b0;
  logic enable = 1'b0;
  logic d = 1'b0;
  wire q;
  bit idle_clock;

  ulrs_top dut (.clk(clk), .en(enable), .d(d), .q(q));

  always #0.37 clk = ~clk;

  initial begin
    idle_clock = $test$plusargs("idle_clock");
    #100 enable = idle_clock;
    #200 enable = 1'b0;
    #100 enable = 1'b1;
    repeat (270) begin
      @(negedge clk);
      d = $urandom;
    end
    enable = 1'b0;
    #200;
    $display("FIGURE idle_start_ns 100");
    $display("FIGURE idle_end_ns 300");
    $display("FIGURE busy_start_ns 400");
    $display("FIGURE busy_end_ns 600");
    $display("FIGURE primed_start_ns 650");
    $display("FIGURE primed_end_ns 750");
    $display("BENCH PASS");
    $finish;
  end
endmodule
"""


def power_netlist(flops):
    lines = ["module ulrs_top (clk, en, d, q);", "  input clk;", "  input en;", "  input d;", "  output q;",
             "  wire gclk, tie;", f"  wire [{flops}:0] n;",
             "  TIELOx1_ASAP7_75t_R t (.L(tie));",
             "  ICGx2_ASAP7_75t_R g (.CLK(clk), .ENA(en), .SE(tie), .GCLK(gclk));",
             "  BUFx2_ASAP7_75t_R i (.A(d), .Y(n[0]));"]
    for index in range(flops):
        lines.append(f"  DFFHQNx1_ASAP7_75t_R f{index} (.CLK(gclk), .D(n[{index}]), .QN(n[{index + 1}]));")
    lines += [f"  BUFx2_ASAP7_75t_R o (.A(n[{flops}]), .Y(q));", "endmodule"]
    return "\n".join(lines) + "\n"


class IdlePowerTest(CheckTest):
    def setUp(self):
        super().setUp()
        self.netlist = self.write("tiny.v", power_netlist(16))
        self.bench = self.write("bench.sv", POWER_BENCH)
        self.sdc = self.write("tiny.sdc", "create_clock -name clk -period 740 [get_ports clk]\n")
        lefs = [platform("lef", "asap7_tech_1x_201209.lef")] + cell_lefs()
        self.lefs = lefs
        layout = self.write("layout.tcl", "\n".join(
            [f"read_lef {lef}" for lef in lefs]
            + [f"read_verilog {self.netlist}", "link_design ulrs_top",
               "initialize_floorplan -die_area {0 0 12 12} -core_area {1.08 1.08 10.8 10.8} -site asap7sc7p5t",
               f"write_def {self.folder / 'tiny.def'}"]) + "\n")
        command = setting("CHECK_PNR_SCRIPT").split() + [str(layout)]
        result = subprocess.run(command, cwd=self.folder, capture_output=True, text=True, timeout=300)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def power(self, workload, timer=None):
        return run("idle_power.py", "--sources", setting("CHECK_CELL_MODELS"), *SIM_MODELS, self.netlist, self.bench,
                   "--simulator", setting("CHECK_SIM_GATES"), "--workload", workload,
                   "--timer", timer or setting("CHECK_TIMER"), "--lef", *self.lefs,
                   "--lib", *setting("CHECK_LIBS").split(), "--def", self.folder / "tiny.def", "--sdc", self.sdc,
                   "--rc", platform("setRC.tcl"), "--out", self.folder / "run")

    def test_gated_idle(self):
        self.assertPasses(self.power(""), "IDLE POWER")

    def test_clocked_idle(self):
        self.assertFails(self.power("+idle_clock"), "IDLE POWER", "of full load")

    def test_timer_without_tree_split(self):
        rows = "".join(f"{group} 0.1 0.1 0.1 0.3 10%\\n" for group in
                       ("Sequential", "Combinational", "Clock", "Macro", "Pad"))
        report = f"vcd 100\\nunannotated 0\\nPOWER REPORT BEGIN\\n{rows}Total 0.5 0.5 0.5 1.5 100%\\nPOWER REPORT END\\n"
        timer = f"{sys.executable} -c 'print(\"{report}\", end=\"\")' {{script}}"
        self.assertFails(self.power("", timer=timer), "IDLE POWER", "no clock tree split")

    def test_timer_without_report(self):
        self.assertFails(self.power("", timer=f"{sys.executable} -c pass {{script}}"), "IDLE POWER",
                         "no activity annotation or power report")


if __name__ == "__main__":
    unittest.main()
