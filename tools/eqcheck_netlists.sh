#!/bin/bash
# Words: reference netlist, netlist to prove, top module, work folder.
# Exit 0 when the two are equivalent, 1 when the report shows an input pattern on which they
# differ, 2 when the check gave no answer or could not run.
set -uo pipefail
reference=$1
netlist=$2
top=$3
work=$4

# The checker refuses paths through a link and inputs in its own folder.
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"
cp "$reference" "$work/in/ref.v"
cp "$netlist" "$work/in/net.v"
cp "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" "$work/in/"

# JOB
# Both sides are gate netlists of one library, so they are compared register by register.
cat > "$work/job.yaml" <<JOB
input_paths: ['in/ref.v', 'in/net.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['in/sky130_fd_sc_hd__ss_100C_1v60.lib']
threads: 4
budget_wall_s: 600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep 'Verdict:' run.log || tail -20 run.log

# VERDICT
# Exit 1 alone is not taken as a difference: the report must name a verdict of non-equivalence
# and at least one output with a witness.
python3 - "$status" <<'VERDICT'
import json, sys
status = int(sys.argv[1])
try:
    report = json.load(open('report.json'))
except (OSError, ValueError) as error:
    print(f'no report from the checker ({error}), exit {status}')
    sys.exit(2)
differences = [d for d in report.get('comparison', {}).get('differences', []) if d.get('witness')]
if status == 0 and report.get('verdict') == 'EQUIVALENT' and not differences:
    print(f'netlists equivalent at {report["comparison"]["compare_points_compared"]} outputs')
    sys.exit(0)
if status == 1 and report.get('verdict') == 'NOT-EQUIVALENT' and differences:
    for difference in differences:
        pattern = ' '.join(f'{name}={value}' for name, value in difference['witness'].items())
        print(f'netlists differ at {difference["candidate"]} for {pattern}')
    sys.exit(1)
print(f'no answer from the checker: exit {status}, verdict {report.get("verdict")}, {report.get("why")}')
sys.exit(2)
VERDICT
