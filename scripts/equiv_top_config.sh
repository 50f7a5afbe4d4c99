#!/usr/bin/env bash
# usage: equiv_top_config.sh TOP_CONFIG BUILD
set -u
export EQUIV_TOP_CONFIG=$1
build=$2
start=$SECONDS
rm -rf "$build"
mkdir -p "$build"

# The cover task shows that the assumptions leave commands to check, then the
# proof task runs. Each verdict is read from the task's status file, so a
# crash, a time-out or an induction that does not close is a failure.
# sby stopped at its own 300 s limit can stay up in prove mode with -j 1, so
# the outer limit is a minute above it.
failures=""
for task in cover proof; do
    timeout 360 sby -f -j 1 -d "$build/$task" scripts/equiv_top_config.sby "$task" > "$build/$task.log" 2>&1
    status=$(awk '{print $1}' "$build/$task/status" 2>/dev/null)
    if [[ $task == proof && $status == PASS ]] && ! grep -q 'successful proof by k-induction' "$build/$task.log"; then
        status=UNPROVEN
    fi
    if [[ $status != PASS ]]; then
        failures+="${failures:+, }$task ${status:-ERROR}"
        grep ' summary: ' "$build/$task.log" | grep -Ev 'Elapsed|reached cover|cover trace'
        tail -n 1 "$build/$task.log"
    fi
done

seconds=$((SECONDS - start))
if [[ -z $failures ]]; then
    covers=$(grep -c 'reached cover statement' "$build/cover/PASS")
    echo "CHECK equiv_top_config PASS $EQUIV_TOP_CONFIG equals top_config before 1cd19ac at every output after reset," \
        "proved by k-induction, $covers covers reached, $seconds s"
    exit 0
fi
echo "CHECK equiv_top_config FAIL $EQUIV_TOP_CONFIG: $failures, $seconds s"
exit 1
