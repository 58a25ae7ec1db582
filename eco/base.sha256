350e5587a6ad4b789215e68ac3ab9c9608721d59afd6b73a5a078bbf381139a9  vsa_slice/results/asap7/vsa_slice/base/6_final.def
5f4627466222261a3c275412d738877a0208593e7bdabf53983a112e09d4ea36  lautoka_vsa/results/asap7/lautoka_vsa/base/6_final.def
