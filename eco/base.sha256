b1bb9c5c78e8ddd9b9c57cf0dc18bc45f0e04f7b1c79d5d37e47a0845c214f04  final.def
