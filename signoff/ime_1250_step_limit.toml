# The step limit ECO on the 1.25 GHz grade: the same patch and ECO script as the 1.0 GHz grade's
include = "signoff/ime_1250.limits.toml"
design = "build/step_limit/src/design.json"

[files]
synth = "build/ime_1250_step_limit/1_synth.v"
odb = "build/ime_1250_step_limit/final.odb"
gds = "build/ime_1250_step_limit/final.gds"

# Only the metal below M6 and the vias below V5 change
[frozen]
start = "build/ime_1250/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
except = ["spare_10_2_2", "spare_11_2_2", "spare_13_2_2", "spare_26_2_1", "spare_26_2_2", "spare_27_2_1"]
reason = "the ECO clocks these six spare scan flops, which hold the step limit's shadow and header registers, from leaf nets of the tree, so the tree gains them as sinks"

[[mode]]
name = "func"
sdc = ["constraints/ime_func.sdc"]
vars = { GRADE = "1250" }

# scan shift at 100 MHz, with the functional ports at the grade's budgets
[[mode]]
name = "shift"
sdc = ["constraints/ime_shift.sdc"]
vars = { GRADE = "1250" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n is an outside pin, asserted and released through the two-stage reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; functional mode holds scan_en and test_mode low"

# The workload runs the bench's clock at the grade's period
[power]
mode = "func"
workload = "+test=workload +cases=build/step_limit/src/tests/cases/ +period_ns=0.8"

# Scan ports have no budget in the specification.
# In functional mode they are held quiet, so they get the tightest of the functional budgets.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.32]

# Shift budgets leave the tester 40% of the 10 ns cycle
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# scan_en is held only at the scan flops in shift, so the clock gates' test enables are timed from it
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

# Functional ports keep the grade's budgets in shift mode
[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "cur_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# Command word bits 59 to 56 belong to no field of any command type
[[allow]]
what = "unread_input"
names = ["cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]"]
reason = "the command format defines no field in bits 59 to 56, so the decoder reads only the type in bits 63 to 60 there"
