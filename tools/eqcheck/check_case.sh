#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_case.sh : the patch proof's bad case must fail
# ----------------------------------------------------------------------------
# Runs eqcheck on a job that make_patch_job.sh wrote for a wrong patch. The
# case passes (exit 0) only when the checker fails the patch: with the
# difference (exit 1, NOT-EQUIVALENT) or, when its budget runs out first,
# with no answer (exit 2, INCONCLUSIVE), and prints that verdict line. A
# proof of equivalence (exit 0) or a setup fault (exit 3 to 5) fails the
# case, as does a verdict line that does not match the exit status.
set -uo pipefail

job_dir=$1
checker=${EQUIV_TOOL:-eqcheck}

cd "$job_dir" || exit 1
status=0
"$checker" --config job.yaml > run.log 2>&1 || status=$?
case $status in
    1) pattern='Verdict: NOT-EQUIVALENT \(exit 1\)' ;;
    2) pattern='Verdict: INCONCLUSIVE \(exit 2\)' ;;
    *) echo "FAIL patch proof case: the checker ended with exit $status, not 1 or 2 (see $job_dir/run.log)"
       exit 1 ;;
esac
if ! grep -m1 -E "$pattern" run.log; then
    echo "FAIL patch proof case: exit $status without its verdict line (see $job_dir/run.log)"
    exit 1
fi
echo "PASS patch proof case: the wrong patch fails the proof (exit $status)"
