#!/bin/bash
# Runs one step of make signoff within the memory budget and adds its row to the step table
set -u

usage() {
    echo "usage: run_step.sh --name NAME --log LOG --table TABLE --budget-gb N [--verdict] -- COMMAND..." >&2
    exit 2
}

name= log= table= budget= verdict_needed=0
while [ $# -gt 0 ]; do
    case $1 in
        --name) name=$2; shift 2 ;;
        --log) log=$2; shift 2 ;;
        --table) table=$2; shift 2 ;;
        --budget-gb) budget=$2; shift 2 ;;
        --verdict) verdict_needed=1; shift ;;
        --) shift; break ;;
        *) usage ;;
    esac
done
[ -n "$name" ] && [ -n "$log" ] && [ -n "$table" ] && [ -n "$budget" ] && [ $# -gt 0 ] || usage
total=${STEP_MEMORY_GB:-40}
if [ "$budget" -gt "$total" ]; then
    echo "step $name: budget $budget GB is over the machine's $total GB" >&2
    exit 2
fi

# Admission: the budgets of the running steps and this one must fit the total
running=$(dirname "$table")/running
mkdir -p "$running" "$(dirname "$log")"
waited=0
while true; do
    admitted=$(
        {
            flock 9
            used=0
            for entry in "$running"/*; do
                [ -e "$entry" ] && used=$((used + $(cat "$entry")))
            done
            if [ $((used + budget)) -le "$total" ]; then
                echo "$budget" > "$running/$name"
                echo yes
            fi
        } 9> "$running.lock"
    )
    [ "$admitted" = yes ] && break
    sleep 10
    waited=$((waited + 10))
done
trap 'rm -f "$running/$name"' EXIT

# A session of its own, so that the sampler sees every process of the step
start=$(date +%s)
setsid "$@" > "$log" 2>&1 < /dev/null &
pid=$!
peak_kib=0
while kill -0 "$pid" 2> /dev/null; do
    kib=$(ps -o rss= -s "$pid" 2> /dev/null | awk '{sum += $1} END {print sum + 0}')
    [ "$kib" -gt "$peak_kib" ] && peak_kib=$kib
    sleep 2
done
wait "$pid"
status=$?
wall=$(( $(date +%s) - start ))

# A sign-off step passes on its verdict line alone, since OPEN and PARTIAL exit 0 too
verdict=$(awk 'NF {line = $0} END {print line}' "$log" | grep -o '^SIGNOFF [A-Z]*' || true)
result=pass
reason=
if [ "$status" -gt 128 ]; then
    result=FAIL reason="killed by signal $((status - 128))"
elif [ "$status" -ne 0 ]; then
    result=FAIL reason="exit $status"
fi
if [ "$verdict_needed" = 1 ] && [ "$verdict" != "SIGNOFF PASS" ]; then
    result=FAIL reason="${reason:+$reason, }verdict '${verdict:-none}'"
fi

peak_mib=$((peak_kib / 1024))
printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$name" "$budget" "$peak_mib" "$wall" "$waited" "$status" "${verdict:--}" \
    "$result${reason:+ ($reason)}" >> "$table"
echo "step $name: $result${reason:+ ($reason)}, ${wall} s, peak ${peak_mib} MiB of a ${budget} GB budget${verdict:+, $verdict}"
[ "$result" = pass ]
