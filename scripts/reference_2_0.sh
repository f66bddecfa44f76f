#!/bin/sh
# Writes reference/2.0 from the release 2.0 commit: its rtl/ and README.rst
set -eu
commit=d01d133
root=$(git rev-parse --show-toplevel)
cd "$root"

# Everything goes to a scratch folder first, so that a missing commit or file
# stops the script before the committed copy is touched
files=$(git ls-tree --name-only "$commit" rtl/)
[ -n "$files" ] || { echo "commit $commit holds no rtl/" >&2; exit 1; }
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
mkdir "$scratch/rtl"
for file in $files; do
    {
        printf '// Generated from commit %s by scripts/reference_2_0.sh, not to be edited\n' "$commit"
        git show "$commit:$file"
    } > "$scratch/$file"
done

title="Release 2.0 RTL, generated from commit $commit by scripts/reference_2_0.sh"
cat > "$scratch/README.rst" <<TEXT
$title
$(printf '%s' "$title" | tr -c '=' '=')

The files in \`\`rtl/\`\` are the RTL of release 2.0 as commit $commit holds
them, each with one line added at its top that names the commit. They are
the golden side of the equivalence run that compares the RTL of release 2.1
with release 2.0 (\`\`make equivalence-2.0\`\`), and nothing else builds from
them.

To write them again, run \`\`scripts/reference_2_0.sh\`\` in a clone that has
the commit. The run replaces this folder, and \`\`git diff\`\` then shows any
file here that no longer matches the commit.
TEXT

rm -rf reference/2.0
mkdir -p reference/2.0
cp -r "$scratch/rtl" "$scratch/README.rst" reference/2.0/
