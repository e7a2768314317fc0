5714403fa53754ce68b2331d16ff1cc9e4b7202b3ee6da1df5a7712542e6effd  sru.v
b102eac62b67e0de30d86cb5dc74d8156e57c691b5d1dfc176fa5aca43a2658a  sru.def
