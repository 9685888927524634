bc67124aa8c60b6aa73f42a59140c949a68209b7ec31f8db9f839ceb45ff61cc  final.def
409d171f92faed37655b424986a5fb4f8b0bca8697e3e88604e723a0dd2ca59a  final.gds
