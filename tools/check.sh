#!/bin/sh
# ============================================================================
# check.sh: the four EDA tools on PATH, with their versions
# ============================================================================

status=0
for tool in gatesyn laypnr poppy eqcheck; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        status=1
        continue
    fi
    case $tool in
        laypnr) version=$(laypnr -version 2>&1 | head -1) ;;
        *)      version=$("$tool" --version 2>&1 | head -1) ;;
    esac
    echo "$tool: $version"
done
exit $status
