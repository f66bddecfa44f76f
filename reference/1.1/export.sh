#!/bin/sh
# Writes rtl/ and README.rst of this folder from the release 1.1 commit
set -eu
commit=9260f8c
cd "$(dirname "$0")"
root=$(git rev-parse --show-toplevel)

# Archive first, so that a missing commit stops the script before rtl/ goes
archive=$(mktemp)
trap 'rm -f "$archive"' EXIT
git -C "$root" archive --prefix=rtl/ -o "$archive" "$commit:rtl"
rm -rf rtl
tar -xf "$archive"

title="Release 1.1 RTL, generated from commit $commit by export.sh, not to be edited"
cat > README.rst <<TEXT
$title
$(printf '%s' "$title" | tr -c '=' '=')

The files in \`\`rtl/\`\` are the RTL of release 1.1 as folded into the main
line, exactly as commit $commit holds them. They are the golden side of the
equivalence run that compares the RTL of release 2.0 with release 1.1
(\`\`make equivalence-1.1\`\`), and nothing else builds from them.

To write them again, run \`\`reference/1.1/export.sh\`\` in a clone that has
the commit. The run replaces \`\`rtl/\`\` and this file, and \`\`git diff\`\` then
shows any file here that no longer matches the commit.
TEXT
