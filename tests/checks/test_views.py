import re
import subprocess
import sys
import unittest

from tests.checks.test_checks import CheckTest, cell_lefs, platform, run, setting

# VIEW TIMING
# Two flops behind a clock buffer, with inputs a and b and output y.
TINY_NETLIST = """module tiny_top (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire clock, n0, n1, n2, q0, q1;
  BUFx4_ASAP7_75t_R c0 (.A(clk), .Y(clock));
  BUFx2_ASAP7_75t_R i0 (.A(a), .Y(n0));
  DFFHQNx1_ASAP7_75t_R f0 (.CLK(clock), .D(n0), .QN(q0));
  INVx1_ASAP7_75t_R i1 (.A(q0), .Y(n1));
  AND2x2_ASAP7_75t_R g0 (.A(n1), .B(b), .Y(n2));
  DFFHQNx1_ASAP7_75t_R f1 (.CLK(clock), .D(n2), .QN(q1));
  BUFx2_ASAP7_75t_R o0 (.A(q1), .Y(y));
endmodule
"""

TINY_SDC = """create_clock -name clk -period 740 [get_ports clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_input_delay -clock clk -max 300 [get_ports {a b}]
set_input_delay -clock clk -min 0 [get_ports {a b}]
set_output_delay -clock clk -max 300 [get_ports y]
set_output_delay -clock clk -min 0 [get_ports y]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
"""


def matching_brace(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index
    raise ValueError("unbalanced braces")


class ViewTimingTest(CheckTest):
    def setUp(self):
        super().setUp()
        self.lefs = [platform("lef", "asap7_tech_1x_201209.lef")] + cell_lefs()
        self.libs = setting("CHECK_LIBS").split()
        self.netlist = self.write("tiny.v", TINY_NETLIST)
        self.sdc = self.write("func.sdc", TINY_SDC)
        self.views = self.folder / "views"
        self.views.mkdir()
        (self.views / "tiny_top_func_ss.sdc").write_text(TINY_SDC)
        script = self.write("model.tcl", "\n".join(
            [f"read_liberty {lib}" for lib in self.libs]
            + [f"read_lef {lef}" for lef in self.lefs]
            + [f"read_verilog {self.netlist}", "link_design tiny_top",
               "initialize_floorplan -die_area {0 0 12 12} -core_area {1.08 1.08 10.8 10.8} -site asap7sc7p5t",
               f"write_def {self.folder / 'tiny.def'}", f"read_sdc {self.sdc}", "set_propagated_clock [all_clocks]",
               f"write_timing_model -library_name tiny_top_ss -cell_name tiny_top {self.views / 'tiny_top_ss.lib'}"])
            + "\n")
        command = setting("CHECK_PNR_SCRIPT").split() + [str(script)]
        result = subprocess.run(command, cwd=self.folder, capture_output=True, text=True, timeout=300)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def check(self, timer=None, latency_free=(), signoff=None):
        return run("check_view_timing.py", "--timer", timer or setting("CHECK_TIMER"), "--top", "tiny_top",
                   "--def", self.folder / "tiny.def", "--lef", *self.lefs, "--mode", "func", self.sdc,
                   "--corner", "ss", *self.libs, "--views", self.views, "--tolerance", "2",
                   "--latency-free", *latency_free, *(("--signoff", signoff) if signoff else ()),
                   "--out", self.folder / "run")

    # A sign-off slack table with one path from each input and one to the output, in ns.
    def signoff_table(self, lines=None):
        folder = self.folder / "signoff"
        table = folder / "timing" / "func" / "SS" / "sta.tsv"
        table.parent.mkdir(parents=True)
        rows = lines or ["slack\tmax\tsetup\t0\t0.400000\tf0/D\ta", "slack\tmin\thold\t0\t0.010000\tf0/D\ta",
                         "slack\tmax\tsetup\t0\t0.100000\tf1/D\tf0/QN", "slack\tmax\tsetup\t0\t0.380000\tf1/D\tb",
                         "slack\tmax\toutput setup\t1\t0.300000\ty\tf1/QN",
                         "slack\tmin\toutput hold\t1\t0.050000\ty\tf1/QN"]
        table.write_text("\n".join(["clock\tclk\t0.740000\t\tclk"] + rows) + "\n")
        return folder

    # Moves every setup constraint of the model 50 ps earlier, so that inputs look that much better.
    def loosen_setup(self):
        path = self.views / "tiny_top_ss.lib"
        text = path.read_text()
        groups = re.split(r"(?=\n\s*timing\(\))", text)
        for index, group in enumerate(groups):
            if "setup_rising" in group:
                groups[index] = re.sub(r'values\("([^)]*)"\)', lambda match: "values(\"" + re.sub(
                    r"-?\d+(?:\.\d+)?", lambda value: f"{float(value.group()) - 50:.2f}", match.group(1)) + "\")",
                    group)
        path.write_text("".join(groups))

    # Takes every timing group out of one pin, so that the model no longer times it.
    def drop_arcs(self, pin):
        path = self.views / "tiny_top_ss.lib"
        text = path.read_text()
        start = text.index(f'pin("{pin}")')
        end = matching_brace(text, text.index("{", start))
        body = text[start:end]
        while "timing()" in body:
            group = body.index("timing()")
            body = body[:group] + body[matching_brace(body, body.index("{", group)) + 1:]
        path.write_text(text[:start] + body + text[end:])

    def test_model_matches(self):
        code, output = self.check()
        self.assertPasses((code, output), "VIEW TIMING")
        self.assertIn("func  ss     a ", output)

    def test_optimistic_setup(self):
        self.loosen_setup()
        self.assertFails(self.check(), "VIEW TIMING", "optimistic on setup at a")

    def test_latency_free_port(self):
        self.loosen_setup()
        code, output = self.check(latency_free=["a", "b"])
        self.assertIn("setup not compared at a, b", output)
        self.assertIn("setup checks not compared", output)
        self.assertNotIn("optimistic on setup at a", output)

    def test_missing_arc(self):
        self.drop_arcs("b")
        self.assertFails(self.check(), "VIEW TIMING", "setup of b is timed flat")

    def test_missing_view(self):
        (self.views / "tiny_top_func_ss.sdc").unlink()
        self.assertFails(self.check(), "VIEW TIMING", "missing file")

    def test_signoff_listed(self):
        code, output = self.check(signoff=self.signoff_table())
        self.assertPasses((code, output), "VIEW TIMING")
        self.assertIn("model against sign-off, listed and not judged", output)
        self.assertRegex(output, r"func  ss     a +input +1 +400\.00 ")
        self.assertRegex(output, r"func  ss     y +output +1 +300\.00 ")

    def test_signoff_missing(self):
        self.assertFails(self.check(signoff=self.folder / "signoff"), "VIEW TIMING", "missing file")

    def test_signoff_unread_line(self):
        folder = self.signoff_table(["slack\tmax\tsetup\t0.400000\tf0/D\ta"])
        self.assertFails(self.check(signoff=folder), "VIEW TIMING", "unread line")

    def test_timer_without_result(self):
        self.assertFails(self.check(timer=f"{sys.executable} -c pass {{script}}"), "VIEW TIMING", "wrote no slack")


# VIEW ABSTRACT
# A 10 um macro with one input on the west edge, one output on the east edge, and each supply on
# one M9 strap and one M8 strap.
TINY_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny
  CLASS BLOCK ;
  SIZE SIZE_X BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.988 0.084 5.012 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.916 Y_LOW 10 Y_HIGH ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 1 3.6 9 ;
    END
VDD_M8  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  6 1 7.6 9 ;
    END
    PORT
      LAYER M8 ;
        RECT  1 2 9 3.6 ;
    END
  END VSS
  OBS
OBSTRUCTIONS  END
END tiny
END LIBRARY
"""

VDD_M8 = """    PORT
      LAYER M8 ;
        RECT  1 6 9 7.6 ;
    END
"""

TINY_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -4000 ) ( 800 4000 )
        + FIXED ( 2800 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -4000 ) ( 800 4000 )
        + FIXED ( 6800 5000 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5000 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 9958 3000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 1000 6800 ) ( 9000 6800 )
      NEW M9 1600 + SHAPE STRIPE ( 2800 1000 ) ( 2800 9000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 1000 2800 ) ( 9000 2800 )
      NEW M9 1600 + SHAPE STRIPE ( 6800 1000 ) ( 6800 9000 ) ;
END SPECIALNETS
END DESIGN
"""

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def write_gds(path, labels):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("tiny")

    def box(layer, datatype, lx, ly, ux, uy):
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(lx, ly, ux, uy))

    box(235, 0, 0, 0, 10, 10)
    for name, (lx, ly, ux, uy) in {"a": (0, 4.988, 0.084, 5.012), "y": (9.916, 2.988, 10, 3.012)}.items():
        box(40, 0, lx, ly, ux, uy)
        box(40, 251, lx, ly, ux, uy)
        if name in labels:
            top.shapes(layout.layer(40, 2)).insert(db.DText(name, (lx + ux) / 2, (ly + uy) / 2))
    for name, x in (("VDD", 2), ("VSS", 6)):
        box(90, 0, x, 1, x + 1.6, 9)
        box(90, 251, x, 1, x + 1.6, 9)
        if name in labels:
            top.shapes(layout.layer(90, 2)).insert(db.DText(name, x + 0.8, 5))
    box(80, 0, 1, 6, 9, 7.6)
    box(80, 0, 1, 2, 9, 3.6)
    layout.write(str(path))


class ViewAbstractTest(CheckTest):
    def check(self, size="10", y_low="2.988", y_high="3.012", vdd_m8=True, blocked=SIGNAL_LAYERS,
              labels=("a", "y", "VDD", "VSS")):
        obstructions = "".join(f"    LAYER {layer} ;\n     RECT  0 0 10 10 ;\n" for layer in blocked)
        lef = (TINY_LEF.replace("SIZE_X", size).replace("Y_LOW", y_low).replace("Y_HIGH", y_high)
               .replace("VDD_M8", VDD_M8 if vdd_m8 else "").replace("OBSTRUCTIONS", obstructions))
        gds = self.folder / "tiny.gds"
        write_gds(gds, labels)
        return run("check_abstract.py", "--lef", self.write("tiny.lef", lef), "--def", self.write("tiny.def", TINY_DEF),
                   "--gds", gds, "--layer-map", platform("KLayout", "asap7.lyt"), "--obstruct", *SIGNAL_LAYERS,
                   "--supply", "VDD", "VSS", "--supply-layers", "M8", "M9", "--grid", "0.001")

    def test_agrees(self):
        code, output = self.check()
        self.assertPasses((code, output), "VIEW ABSTRACT")
        self.assertIn("1 on the west edge, M4", output)

    def test_moved_pin(self):
        self.assertFails(self.check(y_low="3.088", y_high="3.112"), "VIEW ABSTRACT", "y: LEF shape")

    def test_size(self):
        self.assertFails(self.check(size="10.054"), "VIEW ABSTRACT", "LEF size")

    def test_supply_without_m8(self):
        self.assertFails(self.check(vdd_m8=False), "VIEW ABSTRACT", "VDD has no pin shape on M8")

    def test_blocked_supply_layer(self):
        self.assertFails(self.check(blocked=SIGNAL_LAYERS + ["M9"]), "VIEW ABSTRACT", "blocks M9")

    def test_open_signal_layer(self):
        self.assertFails(self.check(blocked=SIGNAL_LAYERS[:-1]), "VIEW ABSTRACT", "does not block M7")

    def test_missing_label(self):
        self.assertFails(self.check(labels=("y", "VDD", "VSS")), "VIEW ABSTRACT", "a has no label in the GDS")


if __name__ == "__main__":
    unittest.main()
