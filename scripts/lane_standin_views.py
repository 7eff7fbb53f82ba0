#!/usr/bin/env python3
# stand-in views of ism_lane (LEF, slow and fast Liberty) for the top until the lane flow writes its abstract
import os
import sys

here = sys.argv[1]
os.makedirs(here, exist_ok=True)

ports = [
    ("clk", "input", 1), ("rst_n", "input", 1),
    ("in_valid", "input", 1), ("in_header", "input", 1), ("in_data", "input", 512),
    ("in_credit", "output", 1),
    ("cmd_valid", "input", 1), ("cmd_first", "input", 1), ("cmd_key", "input", 17),
    ("cmd_word", "input", 8), ("cmd_clear", "input", 1), ("base_offset", "input", 32),
    ("stat_pair_valid", "output", 2), ("stat_pair0_key", "output", 16),
    ("stat_pair1_key", "output", 16), ("stat_pair_done", "output", 2),
    ("stat_pair_tail", "output", 2), ("stat_load_pair", "output", 1),
    ("stat_load_words", "output", 9), ("word_data", "output", 256),
    ("scan_en", "input", 1), ("scan_mode", "input", 1),
    ("scan_in", "input", 8), ("scan_out", "output", 8),
]

# the lane's outline, as its flow sets it
for line in open(os.path.join(os.path.dirname(__file__), "..", "flow", "ism_lane", "config.mk")):
    if line.startswith("export DIE_AREA"):
        width, height = (float(value) for value in line.split("=")[1].split()[2:4])
bits = []
for name, direction, n in ports:
    if n == 1:
        bits.append((name, direction))
    else:
        bits.extend((f"{name}[{i}]", direction) for i in range(n))

# pins on the south edge, M5 tracks (offset 0.012, pitch 0.048)
margin = 2.0
step = (width - 2 * margin) / (len(bits) - 1)
lef = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO ism_lane",
       "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN ism_lane 0 0 ;",
       f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
for index, (name, direction) in enumerate(bits):
    x = margin + index * step
    track = round((x - 0.012) / 0.048)
    x = 0.012 + track * 0.048
    lef += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", "    USE CLOCK ;" if name == "clk" else "    USE SIGNAL ;",
            "    PORT", "      LAYER M5 ;", f"      RECT {x - 0.012:.3f} 0.000 {x + 0.012:.3f} 0.400 ;", "    END", f"  END {name}"]

# supply straps on M6, as the lane's own grid would leave them
straps = {"VDD": [], "VSS": []}
y = 0.513
while y + 0.7 < height:
    straps["VDD"].append((y, y + 0.288))
    straps["VSS"].append((y + 0.384, y + 0.672))
    y += 5.4
for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    lef += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
    lef += [f"      RECT 0.000 {a:.3f} {width:.3f} {b:.3f} ;" for a, b in straps[net]]
    lef += ["    END", f"  END {net}"]
lef += ["  OBS"]
for layer in ("M1", "M2", "M3", "M4"):
    lef += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
lef += ["    LAYER M5 ;", f"      RECT 0.000 1.000 {width:.3f} {height:.3f} ;"]
lef += ["    LAYER M6 ;"]
edges = sorted(straps["VDD"] + straps["VSS"])
previous = 0.0
for a, b in edges:
    if a - previous > 0.2:
        lef.append(f"      RECT 0.000 {previous + 0.1:.3f} {width:.3f} {a - 0.1:.3f} ;")
    previous = b
lef.append(f"      RECT 0.000 {previous + 0.1:.3f} {width:.3f} {height:.3f} ;")
lef += ["  END", "END ism_lane", "END LIBRARY"]
open(os.path.join(here, "ism_lane.lef"), "w").write("\n".join(lef) + "\n")


def liberty(corner, clock_to_q, setup, hold):
    out = [f"library (ism_lane_{corner}) {{", '  delay_model : table_lookup ;', '  time_unit : "1ns" ;',
           '  voltage_unit : "1V" ;', '  current_unit : "1uA" ;', '  leakage_power_unit : "1uW" ;',
           '  pulling_resistance_unit : "1kohm" ;', '  capacitive_load_unit (1,pf) ;',
           '  slew_lower_threshold_pct_rise : 20 ;', '  slew_upper_threshold_pct_rise : 80 ;',
           '  slew_lower_threshold_pct_fall : 20 ;', '  slew_upper_threshold_pct_fall : 80 ;',
           '  input_threshold_pct_rise : 50 ;', '  input_threshold_pct_fall : 50 ;',
           '  output_threshold_pct_rise : 50 ;', '  output_threshold_pct_fall : 50 ;',
           '  nom_process : 1 ;', '  nom_temperature : 25 ;', '  nom_voltage : 0.7 ;',
           '  lu_table_template (delay_2d) { variable_1 : input_net_transition ; variable_2 : total_output_net_capacitance ; index_1 ("0.01, 0.1") ; index_2 ("0.001, 0.05") ; }',
           '  lu_table_template (check_2d) { variable_1 : related_pin_transition ; variable_2 : constrained_pin_transition ; index_1 ("0.01, 0.1") ; index_2 ("0.01, 0.1") ; }']
    for name, direction, n in ports:
        if n > 1:
            out.append(f"  type (bus_{name}) {{ base_type : array ; data_type : bit ; bit_width : {n} ; bit_from : {n - 1} ; bit_to : 0 ; downto : true ; }}")
    out += ["  cell (ism_lane) {", "    area : %.1f ;" % (width * height), "    is_macro_cell : true ;", "    dont_touch : true ;", "    dont_use : true ;",
            '    pg_pin (VDD) { pg_type : primary_power ; voltage_name : VDD ; }',
            '    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : VSS ; }']

    def pin_body(name, direction):
        body = [f"      direction : {direction} ;"]
        if name == "clk":
            body += ["      clock : true ;", "      capacitance : 0.002 ;"]
        elif direction == "input":
            body += ["      capacitance : 0.0008 ;"]
            for kind, value in (("setup_rising", setup), ("hold_rising", hold)):
                body += ["      timing () {", '        related_pin : "clk" ;', f"        timing_type : {kind} ;",
                         f'        rise_constraint (check_2d) {{ values ("{value}, {value}", "{value}, {value}") ; }}',
                         f'        fall_constraint (check_2d) {{ values ("{value}, {value}", "{value}, {value}") ; }}', "      }"]
        else:
            late = clock_to_q + 0.5
            body += ["      max_capacitance : 0.05 ;", "      timing () {", '        related_pin : "clk" ;', "        timing_type : rising_edge ;",
                     f'        cell_rise (delay_2d) {{ values ("{clock_to_q}, {late * clock_to_q:.4f}", "{clock_to_q}, {late * clock_to_q:.4f}") ; }}',
                     f'        cell_fall (delay_2d) {{ values ("{clock_to_q}, {late * clock_to_q:.4f}", "{clock_to_q}, {late * clock_to_q:.4f}") ; }}',
                     '        rise_transition (delay_2d) { values ("0.02, 0.2", "0.02, 0.2") ; }',
                     '        fall_transition (delay_2d) { values ("0.02, 0.2", "0.02, 0.2") ; }', "      }"]
        return body

    for name, direction, n in ports:
        if n == 1:
            out += [f"    pin ({name}) {{"] + pin_body(name, direction) + ["    }"]
        else:
            out += [f"    bus ({name}) {{", f"      bus_type : bus_{name} ;"] + pin_body(name, direction) + ["    }"]
    out += ["  }", "}"]
    open(os.path.join(here, f"ism_lane_{corner}.lib"), "w").write("\n".join(out) + "\n")


liberty("slow", 0.200, 0.030, 0.020)
liberty("fast", 0.100, 0.015, 0.010)
print(len(bits), "pins")
