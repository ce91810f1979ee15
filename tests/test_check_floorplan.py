"""The floorplan check must reject a broken placement."""
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")


def write_def(path, sine_orient="FN", ring_in_x=0, ring_in_y=55020, coef_y=49950):
    # One channel in a 5:1 die: three memories, a few cells and pins
    units = 1000
    die_width, die_height = 364500, 72900
    rows = "\n".join(
        f"ROW row_{index} asap7sc7p5t 1080 {1080 + 270 * index} N DO 6710 BY 1 STEP 54 0 ;"
        for index in range(262))
    components = [
        ("u_channel_0/u_sram_sine/u_macro", "fakeram7_256x34", "FIXED", 14364, 29700, sine_orient),
        ("u_channel_0/u_sram_envelope/u_macro", "fakeram_256x64", "FIXED", 28728, 29700, "N"),
        ("u_channel_0/u_sram_coef/u_macro", "fakeram7_128x64", "FIXED", 50868, coef_y, "N"),
        ("u_channel_0/phase_reg", "DFFHQNx1_ASAP7_75t_L", "PLACED", 20034, 5400, "N"),
    ]
    lines = [f"- {name} {master} + {status} ( {x} {y} ) {orient} ;" for name, master, status, x, y, orient in components]
    pins = [
        f"- ring_in[0] + NET ring_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( {ring_in_x} {ring_in_y} ) N ;",
        "- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + LAYER M8 ( 0 -800 ) ( 362000 800 ) + FIXED ( 1250 10000 ) N ;",
    ]
    with open(path, "w") as handle:
        handle.write(f"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pms ;
UNITS DISTANCE MICRONS {units} ;
DIEAREA ( 0 0 ) ( {die_width} {die_height} ) ;
{rows}
COMPONENTS {len(lines)} ;
{chr(10).join(lines)}
END COMPONENTS
PINS {len(pins)} ;
{chr(10).join(pins)}
END PINS
END DESIGN
""")


def run_check(tmp_path, **faults):
    path = tmp_path / "placed.def"
    write_def(path, **faults)
    return subprocess.run([sys.executable, CHECK, "--def", str(path), "--config", os.path.join(ROOT, "flow", "config.mk")],
                          capture_output=True, text=True)


def test_rotated_macro_and_wrong_pin_side_fail(tmp_path):
    result = run_check(tmp_path, sine_orient="W", ring_in_x=364500)
    assert result.returncode == 1, result.stdout
    assert "u_channel_0/u_sram_sine/u_macro is turned W" in result.stdout
    assert "pin ring_in[0] is east" in result.stdout
    assert "flops without scan" in result.stdout


def test_missing_input_fails(tmp_path):
    result = subprocess.run([sys.executable, CHECK, "--def", str(tmp_path / "absent.def")], capture_output=True, text=True)
    assert result.returncode == 2


def test_upright_macro_and_west_pin_pass_those_items(tmp_path):
    result = run_check(tmp_path)
    assert "is turned" not in result.stdout
    assert "pin ring_in[0]" not in result.stdout


def test_pin_one_track_off_its_plan_fails(tmp_path):
    # ring_in[0] is planned at 75.5% of the die height on the M4 grid: 55.020 um here
    result = run_check(tmp_path, ring_in_y=55068)
    assert result.returncode == 1
    assert "pin ring_in[0] is west on M4 at 0.042 55.068, planned west on M4 at 0.042 55.020" in result.stdout
    result = run_check(tmp_path, ring_in_y=55020)
    assert "pin ring_in[0]" not in result.stdout


def test_memory_pins_between_tracks_fail(tmp_path):
    # 49.95 um puts the pins half an M4 track off; 41.04 um is on the tracks and the row grid
    result = run_check(tmp_path, coef_y=49950)
    assert "u_channel_0/u_sram_coef/u_macro has its pins off the M4 tracks" in result.stdout
    result = run_check(tmp_path, coef_y=41040)
    assert "u_sram_coef/u_macro has its pins off" not in result.stdout
