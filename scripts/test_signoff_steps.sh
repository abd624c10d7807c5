#!/bin/bash
# The test of make signoff's step graphs and levels: test_signoff_steps.sh STEPS_TEST_DIR SIGNOFF_CONFIG "STEPS_TEST" "STEPS_RESUME"
# A script, not a recipe, because make executes every recipe line that names $(MAKE) even in a dry
# run, and test-signoff-steps is itself a step of make signoff, whose key holds its dry run.
set -u
[ $# = 4 ] || { echo "usage: test_signoff_steps.sh STEPS_TEST_DIR SIGNOFF_CONFIG STEPS_TEST STEPS_RESUME" >&2; exit 2; }
dir=$1 config=$2 steps_test=$3 steps_resume=$4
set -e

# make signoff must fail on a failed step: a sign-off run whose database is missing, a run whose
# verdict is PARTIAL though it exits 0, a killed step, a step that never runs after a failure, and a
# verdict of OPEN, after which the next step runs
rm -rf "$dir" && mkdir -p "$dir"
sed -e "s|^odb = .*|odb = \"$dir/missing.odb\"|" -e "s|^gds = .*|gds = \"$dir/missing.gds\"|" \
    "$config" > "$dir/no_database.toml"
count=$(grep -c "^\(odb\|gds\) = \"$dir/missing\." "$dir/no_database.toml" || true)
[ "$count" = 2 ] || { echo "$config: no odb and gds lines to point at missing files ($count found)"; exit 1; }
if make signoff-graph STEPS_DIR="$dir/steps" SIGNOFF_STEPS="$steps_test" > "$dir/signoff.log" 2>&1; then
    cat "$dir/signoff.log"; echo "make signoff passed with failed steps"; exit 1
fi
cat "$dir/signoff.log"
for expected in 'step-test-pass .* pass .* ran$' "step-test-partial.*FAIL (verdict 'SIGNOFF PARTIAL')" \
    'step-test-killed.*FAIL (killed by signal 9)' "step-test-no-database.*FAIL (exit 1, verdict 'SIGNOFF FAIL')" \
    "step-test-open.*open (verdict 'SIGNOFF OPEN', failures listed in signoff/pending)" 'step-test-after-open .* pass .* ran$' \
    '^make signoff: 6 of 7 steps done or tried, 6 ran in this session and 0 were up to date, 3 failed, 1 open$'; do
    grep -q -- "$expected" "$dir/signoff.log" || { echo "make signoff did not report: $expected"; exit 1; }
done
echo "make signoff failed on every failed step, as expected"

# Resuming: a failed step runs again, a changed input reruns only its own step, a change to another
# step's row of a shared file reruns nothing, and a flow stage that writes nothing is up to date
mkdir -p "$dir/stage" && echo first > "$dir/input.txt" && touch "$dir/stale"
printf 'mine,1\nother,1\n' > "$dir/shared.csv"
resume() {
    make signoff-graph STEPS_DIR="$dir/resume" SIGNOFF_STEPS="$steps_resume" STEP_SESSION=$1 > "$dir/resume_$1.log" 2>&1
}
if resume first; then echo "the flaky step passed"; exit 1; fi
touch "$dir/allowed"
resume second || { cat "$dir/resume_second.log"; exit 1; }
echo second > "$dir/input.txt" && touch "$dir/stale" && printf 'mine,1\nother,2\n' > "$dir/shared.csv"
resume third || { cat "$dir/resume_third.log"; exit 1; }
printf 'mine,2\nother,2\n' > "$dir/shared.csv"
resume fourth || { cat "$dir/resume_fourth.log"; exit 1; }
cat "$dir"/resume_*.log
for expected in 'first:^step-test-flaky .*FAIL (exit 1) first .* ran$' 'first:^step-test-stage .* first .* ran$' \
    'second:^step-test-pass .* first .* up to date$' 'second:^step-test-input .* first .* up to date$' \
    'second:^step-test-flaky .* pass .* second .* ran$' 'second:^step-test-stage .* first .* up to date$' \
    'third:^step-test-input .* pass .* third .* ran$' 'third:^step-test-flaky .* second .* up to date$' 'third:^step-test-stage .* third .* ran$' \
    'third:^step-test-rows .* first .* up to date$' \
    'third:^make signoff: 5 of 5 steps done or tried, 2 ran in this session and 3 were up to date, 0 failed, 0 open$' \
    'fourth:^step-test-rows .* fourth .* ran$' \
    'fourth:^make signoff: 5 of 5 steps done or tried, 1 ran in this session and 4 were up to date, 0 failed, 0 open$'; do
    grep -q -- "${expected#*:}" "$dir/resume_${expected%%:*}.log" || \
        { echo "make signoff did not report in its ${expected%%:*} session: ${expected#*:}"; exit 1; }
done
echo "make signoff reran exactly the failed and the changed steps, as expected"

# Levels: one graph after another, a failed level does not stop the next, and make signoff fails while
# a level fails or is not rebuilt. step-test-variant passes only in release 1.0's graph.
levels() {
    make signoff LEVEL_STEPS_ROOT="$dir/levels" SIGNOFF_STEPS=step-test-variant "$@"
}
if levels SIGNOFF_LEVELS="malvern_dvc_c8 malvern_dvc" LEVELS_NOT_REBUILT= > "$dir/levels_failed.log" 2>&1; then
    cat "$dir/levels_failed.log"; echo "make signoff passed with a failed level"; exit 1
fi
if levels SIGNOFF_LEVELS=malvern_dvc LEVELS_NOT_REBUILT=malvern_dvc_c8b > "$dir/levels_not_rebuilt.log" 2>&1; then
    cat "$dir/levels_not_rebuilt.log"; echo "make signoff passed with levels not rebuilt"; exit 1
fi
levels SIGNOFF_LEVELS=malvern_dvc LEVELS_NOT_REBUILT= > "$dir/levels_passed.log" 2>&1 || { cat "$dir/levels_passed.log"; exit 1; }
cat "$dir"/levels_*.log
for expected in 'failed:^step-test-variant .*FAIL (exit 1) ' \
    'failed:^make signoff: 1 of 2 levels passed (malvern_dvc), failed or open: malvern_dvc_c8$' \
    'not_rebuilt:^make signoff: not rebuilt, listed in signoff/pending: malvern_dvc_c8b$' \
    'passed:^make signoff: 1 of 1 levels passed (malvern_dvc)$'; do
    grep -q -- "${expected#*:}" "$dir/levels_${expected%%:*}.log" || \
        { echo "make signoff did not report in its ${expected%%:*} levels run: ${expected#*:}"; exit 1; }
done
test "$(grep -c '^make signoff: level ' "$dir/levels_failed.log")" = 2 || { echo "make signoff stopped after a failed level"; exit 1; }
echo "make signoff ran every level and failed on a failed or missing one, as expected"
