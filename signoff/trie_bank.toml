include = "signoff/trie_bank.limits.toml"
design = "designs/trie_bank.json"

[files]
synth = "build/trie_bank/synth/trie_bank.v"
def = "build/trie_bank/final/trie_bank.def"
gds = "build/trie_bank/final/trie_bank.gds"
[[macro]]
name = "fakeram_256x64"
