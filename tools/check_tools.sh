#!/bin/sh
# Fails when a tool that the build calls is not on PATH.
status=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        status=1
    fi
done
if [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
    echo "missing ASAP7 platform under FLOW_HOME"
    status=1
fi
exit $status
