#!/usr/bin/env bash
# A stage's key must not depend on how make was called: the same key from a direct call and from a sub-make,
# which gets the settings from its environment (make signoff builds every stage that way).
# With KEYS_MAKEFILE set, the test runs on that Makefile instead (to see it fail on a broken one).
set -uo pipefail
cd "$(dirname "$0")/../.."
makefile=${KEYS_MAKEFILE:-Makefile}
tmp=$(mktemp -d /tmp/keys.XXXXXX)
trap 'rm -rf "$tmp"' EXIT
for stage in synth; do
  make --no-print-directory -f "$makefile" BUILD_DIR="$tmp/direct" "$tmp/direct/$stage.key" > /dev/null || { echo "KEYS FAIL: direct make"; exit 1; }
  make --no-print-directory -f "$makefile" --eval "probe: ; @\$(MAKE) --no-print-directory -f $makefile BUILD_DIR=$tmp/sub $tmp/sub/$stage.key" probe \
    > /dev/null || { echo "KEYS FAIL: sub-make"; exit 1; }
  settings=$(grep -c '=' "$tmp/direct/$stage.key")
  if [ "$settings" -eq 0 ]; then
    echo "KEYS FAIL: the $stage key lists no settings"
    exit 1
  fi
  if ! cmp -s "$tmp/direct/$stage.key" "$tmp/sub/$stage.key"; then
    echo "KEYS FAIL: the $stage key differs between a direct call ($(wc -l < "$tmp/direct/$stage.key") lines) and a sub-make ($(wc -l < "$tmp/sub/$stage.key") lines)"
    exit 1
  fi
  echo "keys: $stage key equal from a direct call and a sub-make, $settings settings"
done
echo "KEYS PASS"
