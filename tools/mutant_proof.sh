#!/usr/bin/env bash
# Sequential equivalence of one mutated unit with the RTL's; words: proof name, result folder
set -euo pipefail

name=$1
work=$2
threads=${MUTANT_THREADS:-4}
budget=${MUTANT_BUDGET_S:-1800}
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Mutants of the release run's mutants.csv, each as one line of sed, and the exit that the proof must end with.
# The control removes a term that the slot's gate needs, to show that the proof sees a real change.
held=
case $name in
    1)
        top=tsf_close_control file=tsf_close_control.sv line=256 expected=0
        edit='s/below = below |/below = ((group * 8 + member == 29) ? ~below : below) |/' ;;
    23)
        top=tsf_close_control file=tsf_close_control.sv line=464 expected=0
        edit="s/| (rank != 3'd0) |/| ({slot == 29 ? 1'b0 : rank[2], rank[1:0]} != 3'd0) |/" ;;
    11)
        top=tsf_seed_queue file=tsf_seed_queue.sv line=126 expected=1
        edit="s/if (tail == INDEX_BITS'(index))/if (tail == INDEX_BITS'(index) || index == 13)/" ;;
    11-functional)
        top=tsf_seed_queue file=tsf_seed_queue.sv line=126 expected=0 held='{scan_en: 0}'
        edit="s/if (tail == INDEX_BITS'(index))/if (tail == INDEX_BITS'(index) || index == 13)/" ;;
    control)
        top=tsf_close_control file=tsf_close_control.sv line=462 expected=1
        edit="s/| mark_hit\[slot\] |/| (slot == 29 ? 1'b0 : mark_hit[slot]) |/" ;;
    *)
        echo "no mutant $name" >&2
        exit 1 ;;
esac

case $top in
    tsf_close_control) others="rtl/tsf_pkg.sv rtl/tsf_clock_gate.sv" ;;
    tsf_seed_queue) others="rtl/tsf_clock_gate.sv rtl/tsf_window_bounds.sv" ;;
esac

rm -rf "$work"
mkdir -p "$work/source"
work=$(realpath "$work")

# mutated copy, exactly one line changed
sed "$line$edit" "rtl/$file" > "$work/source/$file"
changed=$(diff "rtl/$file" "$work/source/$file" | grep -c '^[<>]' || true)
if [ "$changed" != 2 ]; then
    echo "mutant $name: the edit changed $((changed / 2)) lines of rtl/$file, not one" >&2
    exit 1
fi
diff "rtl/$file" "$work/source/$file" > "$work/source/$file.diff" || true

# netlist of the mutated unit, and references of both
gatesyn tools/mutant_synth.tcl "$top" "$work/synth" $others "$work/source/$file" > "$work/synth.log" 2>&1 \
    || { tail -20 "$work/synth.log"; exit 1; }
gatesyn ref --top "$top" --lib "$liberty" -o "$work/original.v" --findings "$work/original.findings" \
    $others "rtl/$file" > "$work/original.log" 2>&1 || { tail -20 "$work/original.log"; exit 1; }
gatesyn ref --top "$top" --lib "$liberty" -o "$work/mutant.v" --findings "$work/mutant.findings" \
    $others "$work/source/$file" > "$work/mutant.log" 2>&1 || { tail -20 "$work/mutant.log"; exit 1; }

# Words: folder, reference, then job lines. The tool refuses inputs in its working folder, so they lie one below.
check() {
    local job=$1 folder=$work/$1 reference=$2
    shift 2
    mkdir -p "$folder/in"
    cp "$reference" "$folder/in/golden.v"
    cp "$reference.boxes" "$folder/in/golden.v.boxes"
    cp "$work/synth/$top.synth.v" "$folder/in/net.v"
    cp -r "$work/synth/stages" "$folder/in/stages"
    cp "$liberty" "$folder/in/"
    {
        echo "input_paths:"
        echo "  - ['in/golden.v', 'in/golden.v.boxes']"
        echo "  - ['in/net.v', 'in/golden.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: ['in/$(basename "$liberty")']"
        echo "coarse_cells: true"
        echo "clock: [clk]"
        printf '%s\n' "$@"
        echo "threads: $threads"
        echo "budget_wall_s: $budget"
        echo "report_json: 'report.json'"
        echo "log_file: 'eqcheck.log'"
        echo "trace_vcd: 'difference.vcd'"
    } > "$folder/job.yaml"
    local start=$SECONDS status=0
    (cd "$folder" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
    echo "$job: exit $status after $((SECONDS - start)) s" >> "$work/verdicts.txt"
    grep -E 'Found difference for|Verdict:' "$folder/run.log" >> "$work/verdicts.txt" || true
    grep -o '"why": *"[^"]\+"' "$folder/report.json" >> "$work/verdicts.txt" || true
    return $status
}

# The netlist stands for the mutated RTL only once it is proved equal to it.
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/mutant.findings"; then
    golden_x=dont_care
else
    golden_x=free
fi
status=0
check synthesis "$work/mutant.v" "mode: replace" "golden_x: $golden_x" "control_rule: off" \
    "hints: ['in/stages']" || status=$?
if [ "$status" != 0 ]; then
    echo "mutant $name: the netlist is not proved equal to the mutated RTL (exit $status)" >&2
    exit 1
fi

# From reset, with every input free but those held
lines=("mode: reset" "golden_x: free" "reset: {reset: 1}" "reset_cycles: 1")
if [ -n "$held" ]; then
    lines+=("constants: $held")
fi
status=0
check proof "$work/original.v" "${lines[@]}" || status=$?
cat "$work/verdicts.txt"
if [ "$status" != "$expected" ]; then
    echo "mutant $name: the proof ended with exit $status, expected $expected" >&2
    exit 1
fi
