#!/usr/bin/env bash
# Host tool against the RTL: start hostlink, run satool commands through it, check their output
# usage: run.sh HOSTLINK_BINARY LOG_DIR [--corrupt]
set -uo pipefail

binary=$1
logs=$2
shift 2
mkdir -p "$logs"
log=$logs/hostlink.log
rm -f "$log"

timeout 1800 "$binary" --sim-ms 400 --wall-seconds 1500 --quiet-seconds 300 "$@" >"$log" 2>&1 &
pid=$!

port=
for _ in $(seq 1 600); do
    port=$(sed -n 's/^hostlink: listening on 127.0.0.1:\([0-9]*\)$/\1/p' "$log")
    [[ -n $port ]] && break
    kill -0 "$pid" 2>/dev/null || break
    sleep 0.1
done
if [[ -z $port ]]; then
    kill "$pid" 2>/dev/null
    echo "hostlink: FAIL no port reported"; cat "$log"; exit 1
fi

# A simulated millisecond takes many wall-clock seconds, so the tool waits long before a resend
tool() {
    timeout 900 python3 tools/satool.py --host 127.0.0.1 --port "$port" --timeout 20 --deadline 400 \
        --long-deadline 800 "$@"
}

status=0
check() {
    local name=$1 expect=$2
    shift 2
    local out
    out=$(tool "$@" 2>&1)
    local code=$?
    echo "$out" >"$logs/$name.out"
    if [[ $code -ne 0 ]] || ! grep -q -- "$expect" <<<"$out"; then
        echo "hostlink: FAIL $name (exit $code): $(head -c 300 <<<"$out")"
        status=1
    else
        echo "hostlink: $name: $(grep -m1 -- "$expect" <<<"$out")"
    fi
}

check version "0x00000000 0x00010000" read 0x0000
check scratch-write "" write 0x000c 0x5a5aa5a5
check scratch-read "0x0000000c 0x5a5aa5a5" read 0x000c
check flash-id "0xef4018" flash-id
check golden-page "400000 ff 00 50 61 72 74" flash-read 0x400000
check flash-status "0x00000408 0x00000000" read 0x0408
check flash-id-register "0x0000040c 0x00ef4018" read 0x040c

# A small update through the bridge and the writer, then the reboot it ends with
python3 tb/hostlink/test_image.py "$logs/image.bin" 0x2e3 0x800
check flash-update "reboot requested" -v flash-update "$logs/image.bin"
for _ in $(seq 1 3000); do
    kill -0 "$pid" 2>/dev/null || break
    sleep 0.1
done
kill "$pid" 2>/dev/null
wait "$pid" 2>/dev/null
if grep -q "^hostlink: reboot at .* boots primary 0x000002e3" "$log"; then
    echo "$(grep '^hostlink: reboot' "$log")"
else
    echo "hostlink: FAIL the update did not end in a reboot into the new image"
    status=1
fi
tail -n 1 "$log"
exit $status
