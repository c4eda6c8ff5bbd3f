#!/bin/bash
# Runs one OpenROAD step of the flow in an environment and from paths that the flow sets itself.
#
#   flow/lib/openroad.sh BUILD_DIR STEP [VAR=VALUE ...] -- [openroad arguments]
#
# OpenROAD runs with address randomization off (setarch -R), so that a step that visits objects in
# the order in which they lie in memory repeats. What the process copies into its heap (its
# environment, arguments, working folder and the paths that it opens) and its stack limit still
# differ from one machine or clone to another, so each step runs
#   - with an environment of its own (env -i): a fixed PATH, HOME, TMPDIR and locale, FLOW_HOME and
#     the step's variables, with paths inside the build folder written relative to it;
#   - in a working folder of fixed path, /tmp/terek-dce-openroad/STEP.N, which holds copies of
#     flow/ and constraints/ and links named build, flow_home and bin/openroad to the build folder,
#     the kit's flow folder and the installed OpenROAD, so that every path the step sees is the same
#     string for every clone. N is the first of ten slots that no other run of the same step holds
#     (flock), so that builds side by side on one machine don't meet;
#   - with a stack limit of 8,192 KiB.
# runs/determinism.rst records what changed the result and what did not.
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: flow/lib/openroad.sh BUILD_DIR STEP [VAR=VALUE ...] -- [openroad arguments]" >&2
    exit 2
fi
build_dir=$1
step=$2
shift 2
if [[ ! "$step" =~ ^[A-Za-z0-9_]+$ ]]; then
    echo "openroad.sh: the step name '$step' is not a plain word" >&2
    exit 2
fi
if [ ! -d "$build_dir" ]; then
    echo "openroad.sh: no build folder $build_dir" >&2
    exit 2
fi
for tool in openroad setarch flock; do
    command -v $tool >/dev/null || { echo "openroad.sh: $tool not found" >&2; exit 2; }
done
: "${FLOW_HOME:?openroad.sh: FLOW_HOME is not set}"
[ -d "$FLOW_HOME/platforms/asap7" ] || { echo "openroad.sh: no asap7 platform under $FLOW_HOME" >&2; exit 2; }
[ -d flow ] && [ -d constraints ] || { echo "openroad.sh: run from the top of the project" >&2; exit 2; }

# Paths inside the build folder become paths under the link 'build', and paths inside FLOW_HOME
# paths under the link 'flow_home'.
real_build=$(realpath "$build_dir")
real_flow_home=$(realpath "$FLOW_HOME")
relocate() {
    local value=$1 pair path link
    for pair in "$build_dir:build" "$real_build:build" "$FLOW_HOME:flow_home" "$real_flow_home:flow_home"; do
        path=${pair%:*}
        path=${path%/}
        link=${pair##*:}
        if [ "$value" = "$path" ]; then
            echo "$link"
            return
        elif [ "${value#"$path"/}" != "$value" ]; then
            echo "$link/${value#"$path"/}"
            return
        fi
    done
    echo "$value"
}

step_env=()
while [ $# -gt 0 ] && [ "$1" != -- ]; do
    if [[ ! "$1" =~ ^[A-Z_][A-Z0-9_]*= ]]; then
        echo "openroad.sh: '$1' is not VAR=VALUE" >&2
        exit 2
    fi
    step_env+=("${1%%=*}=$(relocate "${1#*=}")")
    shift
done
[ "${1:-}" = -- ] || { echo "openroad.sh: no -- before OpenROAD's arguments" >&2; exit 2; }
shift
args=()
for arg in "$@"; do
    args+=("$(relocate "$arg")")
done

# The first free slot of this step
base=/tmp/terek-dce-openroad
mkdir -p $base/home
slot=
for n in 0 1 2 3 4 5 6 7 8 9; do
    exec 9>$base/$step.$n.lock
    if flock -n 9; then
        slot=$base/$step.$n
        break
    fi
    exec 9>&-
done
if [ -z "$slot" ]; then
    exec 9>$base/$step.0.lock
    flock 9
    slot=$base/$step.0
fi

rm -rf "$slot"
mkdir -p "$slot/bin"
cp -r flow constraints "$slot/"
ln -s "$real_build" "$slot/build"
ln -s "$real_flow_home" "$slot/flow_home"
ln -s "$(realpath "$(command -v openroad)")" "$slot/bin/openroad"

ulimit -s 8192
cd "$slot"
status=0
env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=$base/home TMPDIR=/tmp LC_ALL=C FLOW_HOME=flow_home "${step_env[@]}" \
    "$(command -v setarch)" "$(uname -m)" -R ./bin/openroad "${args[@]}" || status=$?
cd /
rm -rf "$slot"
exit $status
