#!/bin/bash
# fails unless every tool that the flow and sign-off call is on PATH
status=0
for tool in gatesyn laypnr poppy eqcheck openroad klayout signoff verilator; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool is not installed" >&2
    status=1
  fi
done
exit $status
