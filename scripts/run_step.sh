#!/bin/bash
# Runs one step of make signoff within the memory budget and adds its row to the step table
set -u

usage() {
    echo "usage: run_step.sh --name NAME --log LOG --table TABLE --budget-gb N [--verdict]" \
        "[--inputs traced [--recipe-cmd CMD] [--rows PATH=PREFIX] | --inputs DIR] -- COMMAND..." >&2
    exit 2
}

name= log= table= budget= verdict_needed=0 inputs= recipe_cmd= rows=()
while [ $# -gt 0 ]; do
    case $1 in
        --name) name=$2; shift 2 ;;
        --log) log=$2; shift 2 ;;
        --table) table=$2; shift 2 ;;
        --budget-gb) budget=$2; shift 2 ;;
        --verdict) verdict_needed=1; shift ;;
        --inputs) inputs=$2; shift 2 ;;
        --recipe-cmd) recipe_cmd=$2; shift 2 ;;
        --rows) rows+=(--rows "$2"); shift 2 ;;
        --) shift; break ;;
        *) usage ;;
    esac
done
[ -n "$name" ] && [ -n "$log" ] && [ -n "$table" ] && [ -n "$budget" ] && [ -n "$inputs" ] && [ $# -gt 0 ] || usage
total=${STEP_MEMORY_GB:-40}
if [ "$budget" -gt "$total" ]; then
    echo "step $name: budget $budget GB is over the machine's $total GB" >&2
    exit 2
fi
steps_dir=$(dirname "$table")
session=${STEP_SESSION:?STEP_SESSION is not set}
commit=${STEP_COMMIT:?STEP_COMMIT is not set}

# A step that passed before is done when nothing it read has changed since. Traced steps compare
# every file that the step opened (scripts/step_manifest.py); a flow stage's own make decides by its
# stage's input hashes, and the stage counts as run only if it wrote a file in its build folder.
done_dir=$steps_dir/done
mkdir -p "$done_dir"
stored_row=$done_dir/$name.row
manifest=$done_dir/$name.manifest
command_text=$(printf '%q ' "$@")
recipe=
if [ "$inputs" = traced ]; then
    command -v strace > /dev/null || { echo "step $name: strace is missing" >&2; exit 2; }
    recipe=$steps_dir/$name.recipe
    if [ -n "$recipe_cmd" ]; then
        bash -c "$recipe_cmd" > "$recipe" 2> "$recipe.log" || { echo "step $name: its recipe's dry run failed" >&2; exit 2; }
    else
        : > "$recipe"
    fi
    if [ -f "$stored_row" ] && [ -f "$manifest" ]; then
        if why=$(python3 scripts/step_manifest.py check --manifest "$manifest" --command "$command_text" \
                --recipe "$recipe"); then
            awk -F '\t' -v OFS='\t' '{$11 = "up to date"; print}' "$stored_row" >> "$table"
            echo "step $name: up to date ($why), ran in session $(cut -f9 "$stored_row") at $(cut -f10 "$stored_row")"
            exit 0
        fi
        echo "step $name: runs again, $why"
    fi
    rm -f "$stored_row" "$manifest"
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
marker=$steps_dir/$name.started
touch "$marker"
started=$(stat -c %.9Y "$marker")
trace=$steps_dir/$name.trace
if [ "$inputs" = traced ]; then
    setsid strace -f --seccomp-bpf -qq -y -o "$trace" \
        -e trace=openat,open,execve,newfstatat,stat,lstat,statx,access,faccessat,faccessat2,readlink \
        -- "$@" > "$log" 2>&1 < /dev/null &
else
    setsid "$@" > "$log" 2>&1 < /dev/null &
fi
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
# SIGNOFF OPEN (every failure on the pending list) is not signed off, but the steps that read the
# run's files still run: size misses at every level, so no record run of this design passes today
if [ "$verdict_needed" = 1 ] && [ "$result" = pass ] && [ "$verdict" = "SIGNOFF OPEN" ]; then
    result=open reason="verdict 'SIGNOFF OPEN', failures listed in signoff/pending"
elif [ "$verdict_needed" = 1 ] && [ "$verdict" != "SIGNOFF PASS" ]; then
    result=FAIL reason="${reason:+$reason, }verdict '${verdict:-none}'"
fi

# What the step read, for the next make signoff to compare
ran=ran
if [ "$result" != FAIL ] && [ "$inputs" = traced ]; then
    if ! python3 scripts/step_manifest.py record --trace "$trace" --start "$started" --command "$command_text" \
            --recipe "$recipe" --exclude "$steps_dir" --exclude "$log" "${rows[@]}" --output "$manifest" >> "$log" 2>&1; then
        result=FAIL reason="${reason:+$reason, }its inputs could not be recorded"
        rm -f "$manifest"
    fi
elif [ "$result" = pass ] && [ ! -d "$inputs" ]; then
    result=FAIL reason="its build folder $inputs is missing"
elif [ "$result" = pass ] && [ -z "$(find "$inputs" -maxdepth 1 -type f -newer "$marker" -print -quit)" ]; then
    ran="up to date"
fi
rm -f "$trace" "$marker"

peak_mib=$((peak_kib / 1024))
row=$(printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s' "$name" "$budget" "$peak_mib" "$wall" "$waited" "$status" \
    "${verdict:--}" "$result${reason:+ ($reason)}" "$session" "$commit" "$ran")
if [ "$ran" = "up to date" ] && [ -f "$stored_row" ]; then
    awk -F '\t' -v OFS='\t' '{$11 = "up to date"; print}' "$stored_row" >> "$table"
elif [ "$ran" = "up to date" ]; then
    # built before, outside make signoff
    printf '%s\n' "$row" | awk -F '\t' -v OFS='\t' '{$9 = "-"; $10 = "-"; print}' >> "$table"
else
    echo "$row" >> "$table"
    if [ "$result" != FAIL ]; then echo "$row" > "$stored_row"; else rm -f "$stored_row"; fi
fi
echo "step $name: $result${reason:+ ($reason)}, $ran, ${wall} s, peak ${peak_mib} MiB of a ${budget} GB budget${verdict:+, $verdict}"
[ "$result" != FAIL ]
