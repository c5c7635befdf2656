# front-end and contact digest of the base, written by flow/base_digest.py
35b2d36dc10147a93b47f44a1efcbb679543f7d1cc6920511b1c44d13b64e820
