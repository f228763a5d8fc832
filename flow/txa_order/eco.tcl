# Order partition: ECO edits

# The block has no ECO edits yet, so this file changes nothing.
