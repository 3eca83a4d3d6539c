#!/bin/sh
set -eu

source_kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
dest="${1:-build/kit/asap7}"
withdrawn=fakeram_256x128

if [ ! -d "$source_kit" ]; then
    echo "setup_kit: no ASAP7 platform at $source_kit" >&2
    exit 1
fi

# COPY
# Links are followed so that the build holds real files and never writes
# through into the installed kit.
staging="$dest.partial"
rm -rf "$staging"
mkdir -p "$(dirname "$staging")"
cp -RL "$source_kit" "$staging"
chmod -R u+w "$staging"
find "$staging" -name "*$withdrawn*" -exec rm -rf {} +

# WITHDRAWN SHAPE
left=$(find "$staging" -name "*$withdrawn*")
if [ -n "$left" ]; then
    echo "setup_kit: $withdrawn files survived the copy:" >&2
    echo "$left" >&2
    exit 1
fi

# Liberty and LEF collections may name the shape inside a shared file.
named=$(grep -rlI "$withdrawn" "$staging" || true)
for packed in $(find "$staging" -name '*.gz'); do
    if gzip -dc "$packed" | grep -q "$withdrawn"; then
        named="$named $packed"
    fi
done
if [ -n "$(echo "$named" | tr -d ' ')" ]; then
    echo "setup_kit: files of the copy still name $withdrawn:" >&2
    echo "$named" >&2
    exit 1
fi

# INSTALL
rm -rf "$dest"
mv "$staging" "$dest"
echo "setup_kit: $dest holds $(find "$dest" -type f | wc -l) files, none of $withdrawn"
