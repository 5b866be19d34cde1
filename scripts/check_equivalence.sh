#!/bin/bash
# Equivalence of RTL modules with another revision
#
# usage: scripts/check_equivalence.sh REVISION MODULE...
#        scripts/check_equivalence.sh --self-test

set -u
work=${BUILD:-build}/equivalence
lib="read_verilog -lib -specify +/ecp5/cells_sim.v"
slang="read_slang -D SYNTHESIS --empty-blackboxes -v $(yosys-config --datdir)/ecp5/cells_bb.v"
prepare="proc; flatten; opt_clean; memory -nomap; opt_clean"

# Flatten one module under a new name into its own RTLIL file
flatten_top() {
    local top=$1 name=$2 sources=$3
    yosys -q -l $work/$top.$name.log -p "$lib; $slang $sources --top $top; $prepare; rename $top $name; \
        select $name; write_rtlil -selected $work/$top.$name.il"
}

# Match the registers by name and prove the two versions equal by induction
prove() {
    local top=$1
    yosys -l $work/$top.equiv.log -p "$lib; read_rtlil $work/$top.base.il; read_rtlil $work/$top.new.il; \
        memory_map; opt_clean; equiv_make base new equiv; hierarchy -top equiv; async2sync; \
        equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert" > /dev/null 2>&1
}

rm -rf $work && mkdir -p $work

# The probe must prove equal to itself and unequal to its changed copy
if [ "${1:-}" = "--self-test" ]; then
    probe=tests/cases/flow/equivalence_probe.sv
    echo "equivalence self-test: the probe against itself"
    flatten_top equivalence_probe base "$probe" && flatten_top equivalence_probe new "$probe" && prove equivalence_probe \
        || { echo "equivalence self-test: the probe is not equal to itself"; exit 1; }
    echo "equivalence self-test: the probe against its changed copy"
    flatten_top equivalence_probe base "$probe" && flatten_top equivalence_probe new "-D CHANGED $probe" \
        || { echo "equivalence self-test: the probe did not build"; exit 1; }
    if prove equivalence_probe; then
        echo "equivalence self-test: the changed copy was proven equal"
        exit 1
    fi
    echo "equivalence self-test: passed"
    exit 0
fi

revision=${1:?revision}
shift
mkdir -p $work/revision
git archive "$revision" rtl | tar -x -C $work/revision || exit 1
base_sources=$(sed "s:^:$work/revision/:" $work/revision/rtl/files.f | tr '\n' ' ')
new_sources=$(tr '\n' ' ' < rtl/files.f)

passed=0
failed=0
for top in "$@"; do
    if flatten_top $top base "$base_sources" && flatten_top $top new "$new_sources" && prove $top; then
        echo "equivalence: $top equal to $revision, $(grep -o 'Found [0-9]* .equiv cells' $work/$top.equiv.log | head -n 1 | cut -d' ' -f2) cells proven"
        passed=$((passed + 1))
    else
        echo "equivalence: $top NOT proven equal to $revision, see $work/$top.*.log"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
